# tb/models/fakeram_*.sv: an idle read keeps the last word instead of x
s/^\(      rd_out <= \)'x;$/\1rd_out;/
