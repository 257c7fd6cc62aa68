Release 1.0
===========

Release 1.0 is commit ``ab1ba1c``. Run 14 (``009_signoff_from_clean_checkout.rst``)
built it from a clean checkout with ``make signoff`` and passed both sign-off
runs and every own check. Run 15 then ran ``signoff run --release`` on each
level in the same build folder, at the same commit, after the record of
run 14 had left ``runs/signoff.csv`` unchanged. A release run runs every check
and compares the main figures with that record.

=========  =========================  ========  ==========================
level      verdict                    time      record
=========  =========================  ========  ==========================
btb_way    SIGNOFF PASS, 29 passed    12.4 min  22 of 22 items within 2%
btb_top    SIGNOFF PASS, 30 passed    20.1 min  23 of 23 items within 2%
=========  =========================  ========  ==========================

Neither run left anything open. Not applicable at both levels: ``frozen``
(the configuration freezes nothing), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view to compare) and ``faults`` (no
project fault is listed); at the partition also ``levels``, which has no
hardened block below it. The excerpts of both reports are
``signoff_btb_way.txt`` and ``signoff_btb_top.txt``.

The release's figures are those of run 14: setup +43.1 ps and +26.3 ps at SS,
hold +13.2 ps at FF at both levels, IR drop 0.41% and 1.14%, die areas
16,250 um2 and 86,253 um2. They rest on the typical-only SRAM views and are
estimates.
