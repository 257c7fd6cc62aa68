# release 2.1's rtl/common/btb_sram_256x128.sv: the gate opens on writes alone
s/^\(    \.enable    (\)enable),$/\1write),/
