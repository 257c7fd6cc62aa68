# KIT COPY
set kit $::env(KIT)
set_thread_count $::env(THREADS)

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Slow corner only until the clock tree; the SRAM views are typical only.
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# CELL CHOICE
# Repair keeps to the synthesis choice: no scan flops beyond the swap, no
# DFFHQx4, RVT flops and clock cells, and none of the smallest cells.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L CKINV*_ASAP7_75t_L}
