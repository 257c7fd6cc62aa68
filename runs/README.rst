Runs
====

One row for each run that decided something. Stage is the last stage
reached. Slack is at the slow corner with 5% OCV and 40 ps setup
uncertainty, ideal clocks and the typical-only SRAM views derated by 10%,
so placement figures are estimates. Hold, overflow and DRC stay empty until
the clock tree and routing exist.

====  ==========  =======  =========  ========  ======  ====  ========  ===  ===========  ==========================
run   commit      level    stage      WNS (ps)  TNS     hold  overflow  DRC  area (um2)   record
====  ==========  =======  =========  ========  ======  ====  ========  ===  ===========  ==========================
1     (tree)      btb_way  placement  +70.0     0       --    --        --   3,110        `001_way_first_place.rst`
2     5bdc237     btb_way  placement  +108.9    0       --    --        --   3,109        `001_way_first_place.rst`
3     0403f59     btb_way  placement  +89.9     0       --    --        --   3,143        `001_way_first_place.rst`
4     a790e0f     btb_top  placement  +121.0    0       --    --        --   2,117        `002_top_first_place.rst`
5     3d0f95a     btb_way  placement  +71.7     0       --    --        --   3,734        `003_buffer_depth.rst`
6     3d0f95a     btb_top  placement  +81.5     0       --    --        --   2,098        `003_buffer_depth.rst`
====  ==========  =======  =========  ========  ======  ====  ========  ===  ===========  ==========================

Area is the standard-cell area after placement. The core areas are
13,454 um2 (run 1), 15,343 um2 (run 2), 15,419 um2 (run 3), 84,125 um2
(run 4), 16,326 um2 (run 5) and 86,608 um2 (run 6), SRAMs and partitions
included. Run 1 was made from the working tree before its first commit, at
a 60.5 um wide outline.

Layout pictures of the latest placement of each level are kept here
(``btb_way_place.png``, ``btb_top_place.png``), drawn from the placed DEF by
``make pictures``.
