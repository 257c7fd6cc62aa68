# release 2.0's SRAM wrappers: an unread scan_en input, as in release 2.1
s/^\(  input  logic *\)enable,$/&\n\1scan_en,/
