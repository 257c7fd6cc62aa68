btb_way_RTL := rtl/common/btb_pkg.sv rtl/common/btb_sram_256x128.sv rtl/common/btb_clock_gate.sv $(sort $(wildcard rtl/way/*.sv))
btb_way_MACROS := fakeram_256x128
btb_way_SDC := constraints/btb_way.func.sdc
btb_way_SHIFT_SDC := constraints/btb_way.shift.sdc

# A sizing run with another pending-buffer depth builds in a folder of its
# own below the main one.
ifdef PUB_ENTRIES
btb_way_PARAMETERS := PUB_ENTRIES=$(PUB_ENTRIES)
btb_way_DIR := build/btb_way/pub$(PUB_ENTRIES)
else
btb_way_PARAMETERS :=
btb_way_DIR := build/btb_way
endif
