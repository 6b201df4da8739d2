diff --git a/flow/check_floorplan.tcl b/flow/check_floorplan.tcl
index 413cc87..439be5e 100644
--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -1,7 +1,7 @@
 source [file join [file dirname [info script]] scan.tcl]
 
 # TARGETS
-set utilization_target 0.53
+set utilization_target 0.66
 set utilization_before_tree 0.06     ; # the tree and hold buffers still to come at placement
 set pin_keepout 30.0
 set edge_keepout 10.0
diff --git a/flow/config.mk b/flow/config.mk
index c988b6a..5ec0fb8 100644
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -61,10 +61,10 @@ export CAP_MARGIN = 10
 # gave chains of single-load repeaters, up to 3.05 ns of latency, and padding of the free-running
 # branches to match that, which runs in idle.
 export CTS_CLUSTER_SIZE = 8
-# Hold repair keeps 0.15 ns in hand. Hold into the SRAMs needs 0.1 ns once the routes are extracted,
-# and the speed grade keeps more at the fast corner than the 16 ps that release 1.2 had left. A margin
-# of 0.2 ns kept 0.12 ns but took 4,900 hold buffers where this one takes 2,000.
-export HOLD_SLACK_MARGIN = 0.15
+# Hold repair keeps 0.12 ns in hand, for 50 ps at sign-off's fast corner. In the smaller outline a
+# margin of 0.15 ns took 1,950 hold buffers (19,700 um2), and one of 0.10 ns took 920 but left as little
+# as 56 ps at sign-off.
+export HOLD_SLACK_MARGIN = 0.12
 export SKIP_CTS_REPAIR_TIMING = 1
 export FLOW_TIMING_SDC = $(PROJECT_DIR)/constraints/flow.sdc
 export TEST_MODE_SDC_FILES = $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/constraints/capture.sdc
diff --git a/flow/cts_repair.tcl b/flow/cts_repair.tcl
index 402e7b4..fecf245 100644
--- a/flow/cts_repair.tcl
+++ b/flow/cts_repair.tcl
@@ -53,6 +53,11 @@ foreach port [$block getBTerms] {
 estimate_parasitics -placement
 repair_design_helper
 repair_timing_helper
+
+# DOWNSIZING
+# Cells on paths with slack to spare are sized down once repair has met the clock, which gives back
+# standard-cell area and input capacitance.
+repair_timing -recover_power 100
 detailed_placement
 check_placement -verbose
 report_worst_slack -max
diff --git a/flow/floorplan.py b/flow/floorplan.py
index 2d77fc0..1e41fb1 100644
--- a/flow/floorplan.py
+++ b/flow/floorplan.py
@@ -6,12 +6,12 @@ import sys
 from pathlib import Path
 
 # FROZEN OUTLINE
-# The wide-line derivative's own outline, fixed at its RTL freeze from 53% utilization at a 2:1 aspect.
-# The derivation is in the plan, and the outline never moves with a netlist: a netlist that no longer
-# fits stops the flow instead.
-DIE = (0.0, 0.0, 3230.88, 1615.32)
-CORE = (10.08, 11.34, 3220.80, 1603.98)
-UTILIZATION = 0.53
+# The area-recovered derivative's outline: the largest 2:1 die on the site grid within 4,175,000 um2,
+# whose routed trial filled 66% of the core. The derivation is in the plan, and the outline never moves
+# with a netlist: a netlist that no longer fits stops the flow instead.
+DIE = (0.0, 0.0, 2889.60, 1444.80)
+CORE = (10.08, 11.34, 2879.52, 1433.46)
+UTILIZATION = 0.66
 UTILIZATION_TOLERANCE = 0.01
 
 # KEEP-OUTS
@@ -24,17 +24,17 @@ EDGE_KEEPOUT = 10.0          # along its other edges, um
 # down to the direction select and the interpolation in the lower band. The islands sit east of their
 # columns' west edges, which widens the channels beside them for the BIST bus and the Lab buffer's
 # crossing nets, and between the supply straps (below).
-# The columns stand flush with the core's west and east edges, with equal gaps of 428 um between them,
-# and the islands stand at mid-height, which leaves bands of 290 um above and below them.
+# The columns stand flush with the core's west and east edges, with gaps of 258 um between them, and
+# the islands stand at mid-height, which leaves bands of 206 um above and below them.
 MACROS = {
-    "raw0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 10.08, "y": 1267.14, "orient": "R0"},
+    "raw0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 10.08, "y": 1096.62, "orient": "R0"},
     "raw1": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 10.08, "y": 11.34, "orient": "MX"},
-    "lab0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1223.04, "y": 1267.14, "orient": "R0"},
-    "lab2": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1281.60, "y": 639.24, "orient": "MX"},
-    "lab1": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1223.04, "y": 11.34, "orient": "MX"},
-    "median0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 2436.00, "y": 1267.14, "orient": "R0"},
-    "count": {"master": "RM_IHPSG13_1P_1024x32_c2_bm_bist", "x": 2608.32, "y": 639.24, "orient": "R0"},
-    "median1": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 2436.00, "y": 11.34, "orient": "MX"},
+    "lab0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1052.16, "y": 1096.62, "orient": "R0"},
+    "lab2": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1099.68, "y": 553.98, "orient": "MX"},
+    "lab1": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 1052.16, "y": 11.34, "orient": "MX"},
+    "median0": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 2094.72, "y": 1096.62, "orient": "R0"},
+    "count": {"master": "RM_IHPSG13_1P_1024x32_c2_bm_bist", "x": 2241.12, "y": 553.98, "orient": "R0"},
+    "median1": {"master": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "x": 2094.72, "y": 11.34, "orient": "MX"},
 }
 
 # SUPPLY STRAPS
@@ -50,25 +50,25 @@ MIN_STRAP_TO_CORNER = 7.2    # one gcell
 # Every net between the upper and the lower band crosses the island row through one of these gaps,
 # so the placer may fill them only sparsely. Widths run between the keep-outs, um.
 CHANNELS = {
-    "between_islands": {"x": (2076.08, 2598.32), "max_density": 15.0},
+    "between_islands": {"x": (1894.16, 2231.12), "max_density": 15.0},
 }
 ISLANDS = ("lab2", "count")
 
 # PINS
 # The north and south groups keep to the gaps between macro columns.
 PINS = {
-    "west": {"edge": "left", "range": (377.80, 1237.14),
+    "west": {"edge": "left", "range": (377.80, 1066.62),
              "ports": ["clk", "rst_n", "in_data[*]", "in_valid", "in_line_start", "in_frame_start"]},
-    "east": {"edge": "right", "range": (377.80, 1237.14),
+    "east": {"edge": "right", "range": (377.80, 1066.62),
              "ports": ["out_red[*]", "out_green[*]", "out_blue[*]", "out_valid", "out_line_start",
                        "out_frame_start"]},
-    "north_west_gap": {"edge": "top", "range": (804.56, 1213.04),
+    "north_west_gap": {"edge": "top", "range": (804.56, 1042.16),
                        "ports": ["pclk", "presetn", "paddr[*]", "psel", "penable", "pwrite", "pwdata[*]",
                                  "prdata[*]", "pready", "pslverr"]},
-    "south_west_gap": {"edge": "bottom", "range": (804.56, 1213.04),
+    "south_west_gap": {"edge": "bottom", "range": (804.56, 1042.16),
                        "ports": ["test_mode", "scan_en", "scan_in[*]", "scan_out[*]", "bist_en", "bist_sel[*]",
                                  "bist_men", "bist_wen", "bist_ren", "bist_addr[*]", "bist_din[*]"]},
-    "south_east_gap": {"edge": "bottom", "range": (2017.52, 2426.00),
+    "south_east_gap": {"edge": "bottom", "range": (1846.64, 2084.72),
                        "ports": ["bist_mask[*]", "bist_dout[*]"]},
 }
 
diff --git a/flow/pins.tcl b/flow/pins.tcl
index b112471..5bfa89a 100644
--- a/flow/pins.tcl
+++ b/flow/pins.tcl
@@ -37,6 +37,100 @@ if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
     utl::error FLW 992 "pins: $placed pins read from $::env(PIN_DEF), the design has $signal_ports"
   }
   puts "pins: $placed pins placed as in $::env(PIN_DEF)"
+} elseif {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
+
+  # PINS IN AN EARLIER RELEASE'S ORDER
+  # A smaller outline of the same part keeps every pin's edge, layer and order from the earlier release's
+  # routed DEF. Each group keeps its order and relative spacing in its new range, at one track or more
+  # between pins, so that the pin placer picks no order of its own.
+  set channel [open $::env(PIN_ORDER_DEF)]
+  set text [read $channel]
+  close $channel
+  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]
+      || ![regexp {\nDIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $text -> earlier_x earlier_y]
+      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
+    utl::error FLW 993 "pins: no units, die area or PINS section in $::env(PIN_ORDER_DEF)"
+  }
+  set earlier_x [expr {double($earlier_x) / $def_units}]
+  set earlier_y [expr {double($earlier_y) / $def_units}]
+  set earlier [dict create]
+  foreach entry [split $pin_section ";"] {
+    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} {
+      continue
+    }
+    set name [string map {\\ ""} $name]
+    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x1 y1 x2 y2]
+        || ![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $entry -> x y]} {
+      utl::error FLW 994 "pins: cannot read the place of $name in $::env(PIN_ORDER_DEF)"
+    }
+    dict set earlier $name [list $layer [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] \
+      [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
+  }
+
+  set die [[ord::get_db_block] getDieArea]
+  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
+  set die_x [expr {double([$die xMax]) / $dbu}]
+  set die_y [expr {double([$die yMax]) / $dbu}]
+  set placed 0
+  dict for {group region} [dict get $::plan pins] {
+    set edge [dict get $region edge]
+    set along_y [expr {$edge in {left right}}]
+    set pitch [expr {$along_y ? 0.42 : 0.48}]
+    set ports {}
+    foreach pattern [dict get $region ports] {
+      foreach port [get_ports $pattern] {
+        set name [get_name $port]
+        if {![dict exists $earlier $name]} {
+          utl::error FLW 995 "pins: $name is not in $::env(PIN_ORDER_DEF)"
+        }
+        lassign [dict get $earlier $name] layer x y
+        lappend ports [list $name [expr {$along_y ? $y : $x}]]
+      }
+    }
+    set ports [lsort -real -index 1 $ports]
+    lassign [dict get $region range] low high
+    set first [lindex $ports 0 1]
+    set span [expr {[lindex $ports end 1] - $first}]
+    set room [expr {$high - $low - 2 * $pitch}]
+    set scale [expr {$span > $room ? $room / $span : 1.0}]
+    set start [expr {$low + $pitch + ($room - $scale * $span) / 2.0}]
+
+    # Order first, then one track at least between neighbours, then back inside the range.
+    set places {}
+    foreach entry $ports {
+      set place [expr {round(($start + $scale * ([lindex $entry 1] - $first)) / $pitch) * $pitch}]
+      if {[llength $places] && $place < [lindex $places end] + $pitch - 1e-6} {
+        set place [expr {[lindex $places end] + $pitch}]
+      }
+      lappend places $place
+    }
+    set limit [expr {floor(($high - $pitch) / $pitch + 1e-6) * $pitch}]
+    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
+      if {[lindex $places $index] > $limit + 1e-6} {
+        lset places $index $limit
+      }
+      set limit [expr {[lindex $places $index] - $pitch}]
+    }
+    if {[lindex $places 0] < $low - 1e-6} {
+      utl::error FLW 996 "pins: the [llength $ports] pins of $group do not fit between $low and $high um"
+    }
+
+    foreach entry $ports place $places {
+      lassign [dict get $earlier [lindex $entry 0]] layer x y width height
+      switch $edge {
+        left   { set location [list $x $place] }
+        right  { set location [list [expr {$die_x - ($earlier_x - $x)}] $place] }
+        bottom { set location [list $place $y] }
+        top    { set location [list $place [expr {$die_y - ($earlier_y - $y)}]] }
+      }
+      place_pin -pin_name [lindex $entry 0] -layer $layer -location $location -pin_size [list $width $height]
+      incr placed
+    }
+  }
+  if {$placed != [dict size $earlier]} {
+    utl::error FLW 997 "pins: $placed pins placed in order, $::env(PIN_ORDER_DEF) has [dict size $earlier]"
+  }
+  puts "pins: $placed pins placed in the order of $::env(PIN_ORDER_DEF)"
 } else {
 
   # PINS BY EDGE
