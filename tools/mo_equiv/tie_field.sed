/^  input  logic  *recent_dis,/d
s/^  assign recent_rst_n = rst_n & !recent_dis;/  logic recent_dis;\n  assign recent_dis = 1'b0;\n&/
