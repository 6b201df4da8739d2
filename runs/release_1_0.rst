Release 1.0
===========

Release 1.0 is built from the frozen RTL of commit ab7f1da, and its hand-off views carry the tag
``fdms_1.0_ab7f1da``.

Extra DRC rules
---------------

Run 13 ran the kit's extra DRC rules once, in a run of its own, on the routed layout of run 11, whose DEF
is the same file as that of run 12 (``signoff run signoff/fdms_extra_rules.toml --only drc -j 4 --out
build/signoff_extra_rules``). The configuration is the main one's files and macros with
``decks.extra_rules = true``. The deck ran 862 KLayout rules, against 590 in the main runs, in 33 minutes::

   PASS  drc          3 of 3 items passed, 1986 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

No marker was found. The density rules were not run, because the block carries no metal fill, and the
macros' insides are the kit's and were not checked.
