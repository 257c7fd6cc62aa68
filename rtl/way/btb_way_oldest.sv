// Picks the oldest requesting entry of the pending-update buffer.
module btb_way_oldest #(
  parameter int ENTRIES = 12
) (
  input  logic [ENTRIES-1:0]                 request,
  input  logic [ENTRIES*(ENTRIES-1)/2-1:0]   age,      // bit of pair (i, j), i < j, set when i is older
  output logic [ENTRIES-1:0]                 grant
);

  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [ENTRIES-1:0] beaten_by;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (j < i) begin : g_lower
        assign beaten_by[j] = request[j] & age[pair(j, i)];
      end else if (j > i) begin : g_upper
        assign beaten_by[j] = request[j] & ~age[pair(i, j)];
      end else begin : g_self
        assign beaten_by[j] = 1'b0;
      end
    end

    assign grant[i] = request[i] & ~|beaten_by;
  end

endmodule
