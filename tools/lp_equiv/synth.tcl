# The SRAM models are built from registers, so the limit on a memory is
# raised to the largest of them (256 words of 128 bits).
set_memory_limit 32768
source tools/synth.tcl
