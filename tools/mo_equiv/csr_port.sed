/^  output logic        recent_dis,/d
s/^  logic       w_recent;   \/\/ data bit 3/&\n  logic       recent_dis;/
