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

Release runs
------------

Run 14 is ``make signoff`` in a fresh clone of commit 4a810f7, the release commit, with an empty build
folder. It rebuilt the routed database (the DEF is the same file as in runs 11 and 12, SHA-256
15056dfac453...), the views, the power report and the manifest, and ended with exit 0::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        63 of 63 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 323 s
   PASS  drc          3 of 3 items passed, 633 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdms: 31 passed; not applicable: frozen, levels, faults

   clock gating: PASS, 91.3% of 5813 flops behind sg13g2_slgcp_1 (target at least 90%)
   scan shift: PASS, 4 chains of 1453 to 1454 flops, 1462 bits or more shifted through each, 0 wrong
   utilization: PASS, 53.29% of the core (target 53% within 1 points)
   power workloads: PASS, idle 11.0% of full load, roi 56.8% of full load (at most 15% and 60%)
   manifest: 12 views in build/fdms/views/fdms_1.0_ab7f1da_manifest.txt
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

The reset, TopMetal2 and bad-input lines were as in run 12. Run 15 is ``signoff run signoff/fdms.toml
--release -j 8 --out build/signoff_release`` on the database of run 14, in the same clone::

   PASS  mutants      2 of 2 items passed, 540 s
   PASS  lvs          11 of 11 items passed, 574 s
   PASS  drc          3 of 3 items passed, 600 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdms: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of run 12: setup slack +0.560 ns, hold slack +0.052 ns, 106.3 mW, IR drop 0.30%,
utilization 53.29%. A release run leaves out the kit's extra rules at this size, so run 13 stands for them
on the same layout. The density rules were run in none of these, since the block carries no metal fill.

The hand-off views of the release are those that runs 12 and 14 wrote into ``build/fdms/views``: the GDS,
the LEF, Liberty at the slow, typical and fast corners, the scan-inserted netlist, the SPEF, an SDC for each
mode, the scan chain description, the power report and the manifest. The text views are kept in
``views/``, and the integration notes are in the documentation folder (Fukuyamite-DMS integration notes).
