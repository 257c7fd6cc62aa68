btb_top_RTL := rtl/common/btb_pkg.sv rtl/common/btb_sram_256x64.sv rtl/common/btb_clock_gate.sv rtl/common/btb_reset_sync.sv $(sort $(wildcard rtl/top/*.sv))
btb_top_MACROS := fakeram_256x64
btb_top_SDC := constraints/btb_top.func.sdc
btb_top_SHIFT_SDC := constraints/btb_top.shift.sdc
btb_top_PARAMETERS :=
btb_top_DIR := build/btb_top
btb_top_FLOORPLAN_INPUTS := pins/west.order pins/east.order
