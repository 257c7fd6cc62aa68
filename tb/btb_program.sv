// Synthetic branch program and its architectural execution.
package btb_program_pkg;
  import btb_pkg::*;
  import btb_random_pkg::*;

  // conditional behaviours
  localparam int K_BIASED     = 0;
  localparam int K_LOOP       = 1;
  localparam int K_CORRELATED = 2;
  localparam int K_ALTERNATE  = 3;

  typedef struct packed {
    logic [1:0]  btype;
    logic [47:0] target;
    logic [1:0]  kind;
    logic [7:0]  param;
  } branch_t;

  class btb_program;
    branch_t     code[logic [45:0]];
    int          trips[logic [45:0]];
    logic        last_outcome[logic [45:0]];
    logic [45:0] stack[$];
    logic [45:0] pc;
    logic [45:0] entry;
    logic [7:0]  outcomes;
    btb_random   rng;

    int blocks;
    int conds;
    int jumps;
    int calls;
    int returns;
    int executed;
    int executed_taken;

    function new(btb_random rng);
      this.rng = rng;
      outcomes = '0;
    endfunction

    function void add(logic [42:0] block, int offset, logic [1:0] btype, logic [47:0] target, int kind, int param);
      branch_t branch;
      logic [45:0] at;
      at = {block, offset[2:0]};
      if (code.exists(at))
        return;
      branch.btype = btype;
      branch.target = target;
      branch.kind = kind[1:0];
      branch.param = param[7:0];
      code[at] = branch;
      trips[at] = 0;
      last_outcome[at] = 1'b0;
      case (btype)
        TYPE_COND: conds++;
        TYPE_JUMP: jumps++;
        TYPE_CALL: calls++;
        default:   returns++;
      endcase
    endfunction

    function logic has(logic [42:0] block, int offset);
      return code.exists({block, offset[2:0]});
    endfunction

    // A forward conditional with a random behaviour.
    function void add_forward(logic [42:0] block, int offset, logic [47:0] target);
      int roll;
      roll = rng.below(100);
      if (roll < 55)
        add(block, offset, TYPE_COND, target, K_BIASED, rng.chance(50) ? 96 : 4);
      else if (roll < 75)
        add(block, offset, TYPE_COND, target, K_BIASED, rng.chance(50) ? 75 : 25);
      else if (roll < 90)
        add(block, offset, TYPE_COND, target, K_CORRELATED, rng.below(2));
      else
        add(block, offset, TYPE_COND, target, K_ALTERNATE, 0);
    endfunction

    // One function: a loop, forward conditionals, at most one call, and a return at its end.
    function void add_function(logic [42:0] start, int length, logic [42:0] callee, logic with_call);
      int loop_first;
      int loop_last;
      int call_block;
      loop_first = rng.below(2);
      loop_last = loop_first + rng.below(3);
      if (loop_last > length - 2)
        loop_last = length - 2;
      call_block = with_call ? rng.below(length - 1) : -1;
      add(start + loop_last, 6, TYPE_COND, {start + 43'(loop_first), 5'b0}, K_LOOP, 2 + rng.below(5));
      for (int j = 0; j < length - 1; j++) begin
        logic [42:0] block;
        block = start + 43'(j);
        if (rng.chance(50))
          add_forward(block, 1 + rng.below(3), rng.chance(50) ? {block + 43'd1, 3'd2, 2'b00} : {block + 43'd2, 5'b0});
        if (j == call_block)
          add(block, 4, TYPE_CALL, {callee, 5'b0}, 0, 0);
        if (j != loop_last && j + 2 <= length - 1 && rng.chance(10))
          add(block, 7, TYPE_JUMP, {block + 43'd2, 5'b0}, 0, 0);
      end
      add(start + 43'(length - 1), 7, TYPE_RETURN, '0, 0, 0);
      blocks += length;
    endfunction

    // Main dispatcher, one call a block, over mids functions that call leaves.
    function void build(logic [42:0] base, int mids, int leaves);
      logic [42:0] at;
      logic [42:0] main_start;
      logic [42:0] mid_start[$];
      logic [42:0] leaf_start[$];
      int mid_length[$];
      int leaf_length[$];

      main_start = base;
      at = base + 43'(mids) + 43'(rng.below(16));
      for (int i = 0; i < mids; i++) begin
        mid_start.push_back(at);
        mid_length.push_back(6 + rng.below(6));
        at = at + 43'(mid_length[i]) + 43'(rng.below(24));
      end
      for (int i = 0; i < leaves; i++) begin
        leaf_start.push_back(at);
        leaf_length.push_back(3 + rng.below(5));
        at = at + 43'(leaf_length[i]) + 43'(rng.below(24));
      end

      for (int j = 0; j < mids; j++) begin
        logic [42:0] block;
        block = main_start + 43'(j);
        add(block, 1, TYPE_COND, {block, 3'd4, 2'b00}, K_BIASED, 20);
        add(block, 3, TYPE_CALL, {mid_start[j], 5'b0}, 0, 0);
      end
      add(main_start + 43'(mids - 1), 7, TYPE_JUMP, {main_start, 5'b0}, 0, 0);
      blocks += mids;
      for (int i = 0; i < mids; i++)
        add_function(mid_start[i], mid_length[i], leaf_start[rng.below(leaves)], 1'b1);
      for (int i = 0; i < leaves; i++)
        add_function(leaf_start[i], leaf_length[i], '0, 1'b0);
      entry = {main_start, 3'd0};
      pc = entry;
    endfunction

    // A loop over consecutive blocks whose conditionals follow the previous outcome.
    function void build_correlated(logic [42:0] base, int length);
      for (int j = 0; j < length - 1; j++) begin
        logic [42:0] block;
        block = base + 43'(j);
        if (j == 0)
          add(block, 2, TYPE_COND, {block + 43'd1, 5'b0}, K_ALTERNATE, 0);
        else if (j % 4 == 3)
          add(block, 4, TYPE_COND, {block + 43'd1, 5'b0}, K_BIASED, 96);
        else
          add(block, 2 + (j % 3), TYPE_COND, {block + 43'd1, 5'b0}, K_CORRELATED, j % 2);
      end
      add(base + 43'(length - 1), 5, TYPE_JUMP, {base, 5'b0}, 0, 0);
      blocks += length;
      entry = {base, 3'd0};
      pc = entry;
    endfunction

    // Run the branch at 'at', moving the program state on. Returns its direction.
    function logic execute(logic [45:0] at, output logic [47:0] target);
      branch_t branch;
      logic taken;
      branch = code[at];
      target = branch.target;
      taken = 1'b1;
      case (branch.btype)
        TYPE_COND: begin
          case (int'(branch.kind))
            K_BIASED:     taken = rng.below(100) < int'(branch.param);
            K_LOOP: begin
              trips[at] = trips[at] + 1;
              taken = trips[at] < int'(branch.param);
              if (!taken)
                trips[at] = 0;
            end
            K_CORRELATED: taken = outcomes[0] ^ branch.param[0];
            default:      taken = !last_outcome[at];
          endcase
          last_outcome[at] = taken;
          outcomes = {outcomes[6:0], taken};
        end
        TYPE_CALL:
          stack.push_back(at + 46'd1);
        TYPE_RETURN:
          target = {(stack.size() > 0) ? stack.pop_back() : entry, 2'b00};
        default: ;
      endcase
      executed++;
      if (taken)
        executed_taken++;
      return taken;
    endfunction
  endclass

endpackage
