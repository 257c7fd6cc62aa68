Top: first placement
====================

The top was placed with the partition as a hardened block, through the
partition's abstract and its slow-corner timing view written from the
placed partition, which has no clock tree yet. Placed WNS was +121.0 ps and
TNS 0 at the slow corner.

=========  ==============================================================  ==============
slack      path                                                            cause
=========  ==============================================================  ==============
+121.0 ps  ``u_update_queue.decide_block[3]`` -> ``u_policy.selector[8]``  10-bit counter
+124.8 ps  ``u_way3`` -> ``scan_out[*]``                                   east to south
+128.6 ps  ``u_fetch.l4_block[0]`` -> ``u_predict.pred_target[*]``         next-block add
+133.6 ps  ``u_fetch.l2_block[9]`` -> direction-table SRAM address         column wiring
=========  ==============================================================  ==============

The ``axi_clk`` paths have +733.5 ps and the reset-to-ready paths
+215.5 ps. The gate check of the top first failed because its session did
not load the partition's timing view, which left the scan outputs behind
``u_way3`` untimed, and because scan enable had no input delay while the
flow leaves it free. Both were fixed in the flow and the constraints.

Not checked: the four partitions' own paths (the view counts only their
ports), clock latencies, routing and hold.
