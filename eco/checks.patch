--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -182,9 +182,58 @@
 }
 verdict [expr {$high_wires == 0}] "$high_wires signal wires above M7"
 
+# SPARES IN USE
+# A metal-only change lists the spare cells that it used, with their purpose.
+# Those cells are checked as connected, and every other spare as before.
+set spares_used {}
+if {[info exists ::env(SPARES_USED)]} {
+  set table [open $::env(SPARES_USED)]
+  set header [gets $table]
+  if {![string match "cell,master,*" $header]} { verdict 0 "$::env(SPARES_USED) starts with '$header'" }
+  while {[gets $table line] >= 0} {
+    lassign [split $line ,] name master
+    if {$name ne ""} { dict set spares_used $name $master }
+  }
+  close $table
+  puts "spares used by the change: [dict size $spares_used] in $::env(SPARES_USED)"
+}
+
 # SCAN CHAINS
 # Each chain is traced from scan_in[i] through buffers, inverters and lockup
-# latches, counting the scan flops, to scan_out[i].
+# latches, counting the scan flops, to scan_out[i]. A spare flop in use joins
+# a chain through a scan mux of spare cells, an AOI22 whose other input of the
+# pair is on a scan enable net, followed by an inverter into the flop's D.
+set scan_enable_nets {}
+foreach inst [$block getInsts] {
+  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
+    set enable [$inst findITerm SE]
+    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { dict set scan_enable_nets [[$enable getNet] getName] 1 }
+  }
+}
+set chained_spares {}
+proc spare_mux_flop {inst pin} {
+  if {![dict exists $::spares_used [$inst getName]] || ![regexp {^AOI22} [[$inst getMaster] getName]]} { return "" }
+  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
+  if {![dict exists $partners $pin]} { return "" }
+  set select [[$inst findITerm [dict get $partners $pin]] getNet]
+  if {$select eq "NULL" || ![dict exists $::scan_enable_nets [$select getName]]} { return "" }
+  set mux_net [[$inst findITerm Y] getNet]
+  if {$mux_net eq "NULL"} { return "" }
+  foreach load [$mux_net getITerms] {
+    set inverter [$load getInst]
+    if {![dict exists $::spares_used [$inverter getName]] || ![regexp {^INV} [[$inverter getMaster] getName]]} { continue }
+    set data_net [[$inverter findITerm Y] getNet]
+    if {$data_net eq "NULL"} { continue }
+    foreach data_load [$data_net getITerms] {
+      set flop [$data_load getInst]
+      if {[dict exists $::spares_used [$flop getName]] && [regexp {^DFF} [[$flop getMaster] getName]] &&
+          [[$data_load getMTerm] getName] eq "D"} {
+        return $flop
+      }
+    }
+  }
+  return ""
+}
 proc chain_step {net} {
   set pending [list $net]
   set found {}
@@ -203,6 +252,9 @@
         lappend found [list flop [[$inst findITerm $out] getNet]]
       } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
         lappend found [list latch [[$inst findITerm Q] getNet]]
+      } elseif {[set spare_flop [spare_mux_flop $inst $pin]] ne ""} {
+        dict set ::chained_spares [$spare_flop getName] 1
+        lappend found [list flop [[$spare_flop findITerm QN] getNet]]
       } elseif {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^AND} $master] && [lsearch {A B} $pin] >= 0)} {
         set output [$inst findITerm Y]
         if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
@@ -276,6 +328,10 @@
   set bad_inputs 0
   set bad_outputs 0
   set bad_flops 0
+  set used_inputs 0
+  set used_outputs 0
+  set used_flops 0
+  set used_found 0
   set region_counts {}
   set outlines {}
   dict for {group insts} $groups {
@@ -330,6 +386,45 @@
         incr bad_places
         puts "  [$inst getName] is not fixed ([$inst getPlacementStatus])"
       }
+
+      # Used by the change
+      if {[dict exists $spares_used [$inst getName]]} {
+        incr used_found
+        if {[dict get $spares_used [$inst getName]] ne [[$inst getMaster] getName]} {
+          incr bad_contents
+          puts "  [$inst getName] is [[$inst getMaster] getName], not [dict get $spares_used [$inst getName]] as listed"
+        }
+        foreach iterm [$inst getITerms] {
+          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
+          set net [$iterm getNet]
+          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
+          if {[$iterm isInputSignal]} {
+            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
+            if {$driver eq "NULL" && ($net eq "NULL" || ![llength [$net getBTerms]])} {
+              incr used_inputs
+              puts "  $pin is in use but undriven"
+            } elseif {$driver ne "NULL" && [string match spare_*_tie* [[$driver getInst] getName]]} {
+              incr used_inputs
+              puts "  $pin is in use but still tied"
+            }
+          } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
+            incr used_outputs
+            puts "  $pin is in use but drives nothing"
+          }
+        }
+        if {[string match dff_* $role]} {
+          set clock [[$inst findITerm CLK] getNet]
+          if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
+            incr used_flops
+            puts "  [$inst getName] is in use but on no clock net"
+          }
+          if {![dict exists $chained_spares [$inst getName]]} {
+            incr used_flops
+            puts "  [$inst getName] is in use but on no scan chain"
+          }
+        }
+        continue
+      }
       foreach iterm [$inst getITerms] {
         if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
         set net [$iterm getNet]
@@ -374,6 +469,13 @@
   verdict [expr {$bad_inputs == 0}] "$bad_inputs spare inputs not tied"
   verdict [expr {$bad_outputs == 0}] "$bad_outputs spare outputs connected"
   verdict [expr {$bad_flops == 0}] "$bad_flops spare flops on a clock or a chain"
+  if {[dict size $spares_used]} {
+    puts "spares: [dict size $spares_used] used by the change, [expr {[llength [concat {*}[dict values $groups]]] - $used_found}] unused"
+    verdict [expr {$used_found == [dict size $spares_used]}] "[expr {[dict size $spares_used] - $used_found}] spares listed as used are not in the layout"
+    verdict [expr {$used_inputs == 0}] "$used_inputs used spare inputs still tied or undriven"
+    verdict [expr {$used_outputs == 0}] "$used_outputs used spare outputs drive nothing"
+    verdict [expr {$used_flops == 0}] "$used_flops used spare flops off a clock or a chain"
+  }
 
   # Regions and reach
   set served {}
--- a/scripts/clock_targets.tcl
+++ b/scripts/clock_targets.tcl
@@ -70,4 +70,50 @@
     [format "%s_clk skew at %s: %.1f ps over %d capture flops (%d expected), limit %g ps" \
       $port $corner $value $count $rx_capture_flops $rx_capture_skew_limit]
 }
+
+# SPARE FLOPS IN USE
+# A spare flop that a metal-only change put on a clock must be a sink of that
+# clock's tree, and so counted in its figures above, on a leaf net that
+# clocks other sinks of the same clock.
+if {[info exists ::env(SPARES_USED)]} {
+  set table [open $::env(SPARES_USED)]
+  gets $table
+  set used_flops 0
+  while {[gets $table line] >= 0} {
+    lassign [split $line ,] name master
+    if {![string match DFF* $master]} { continue }
+    incr used_flops
+    set pin [get_pins -quiet $name/CLK]
+    if {![llength $pin]} {
+      verdict 0 "used spare flop $name has no clock pin in $database"
+      continue
+    }
+    set clock ""
+    foreach candidate {core_clk cfg_clk rx0_clk rx1_clk} {
+      if {[lsearch -exact [lmap sink [clock_sinks $candidate] { get_full_name $sink }] $name/CLK] >= 0} {
+        lappend clock $candidate
+      }
+    }
+    set leaf [get_nets -quiet -of_objects $pin]
+    set leaf_name [expr {[llength $leaf] ? [get_full_name $leaf] : "none"}]
+    set arrival [expr {[llength $clock] == 1 ? [clock_arrival $pin $scene $clock] : ""}]
+    set neighbours {}
+    if {[llength $clock] == 1 && [llength $leaf]} {
+      foreach load [get_pins -quiet -of_objects $leaf -filter "direction == input"] {
+        if {[get_full_name $load] eq "$name/CLK"} { continue }
+        set value [clock_arrival $load $scene $clock]
+        if {$value ne ""} { lappend neighbours $value }
+      }
+    }
+    if {$arrival eq "" || ![llength $neighbours]} {
+      verdict 0 "used spare flop $name at $corner: clock '[join $clock ,]' on $leaf_name, no arrival among other sinks of its clock"
+      continue
+    }
+    verdict 1 [format "used spare flop %s is a %s sink at %s on %s: %.1f ps, the leaf's %d other sinks %.1f to %.1f ps" \
+      $name $clock $corner $leaf_name $arrival [llength $neighbours] \
+      [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours]]
+  }
+  close $table
+  if {!$used_flops} { verdict 0 "$::env(SPARES_USED) lists no spare flop" }
+}
 exit [expr {$failures > 0}]
--- a/scripts/lane_merge.tcl
+++ b/scripts/lane_merge.tcl
@@ -8,6 +8,9 @@
 
 # CORNERS
 set stage [regsub {^[0-9]+_} [file rootname [file tail $database]] {}]
+set target lanes
+if {[info exists ::env(LANE_TABLE)]} { set stage $::env(LANE_TABLE) }
+if {[info exists ::env(LANE_TARGET)]} { set target $::env(LANE_TARGET) }
 set corners {SS FF}
 set rows {}
 set lanes {}
@@ -122,7 +125,7 @@
 file mkdir $runs_dir
 set csv_path $runs_dir/lanes-$stage.csv
 set csv [open $csv_path w]
-puts $csv "# Generated by make lanes (scripts/lane_table.tcl, scripts/lane_merge.tcl) from $database. Do not edit."
+puts $csv "# Generated by make $target (scripts/lane_table.tcl, scripts/lane_merge.tcl) from $database. Do not edit."
 puts $csv "lane,port,corner,skew_min_ps,skew_max_ps,window_min_ps,window_max_ps,setup_slack_ps,hold_slack_ps,shift_setup_slack_ps,shift_hold_slack_ps,within_budget"
 foreach {lane port} $lanes {
   foreach corner $corners {
@@ -168,7 +171,7 @@
 puts $rst $title
 puts $rst [string repeat = [string length $title]]
 puts $rst ""
-puts $rst "This file is generated by \`\`make lanes\`\` with scripts/lane_table.tcl and"
+puts $rst "This file is generated by \`\`make $target\`\` with scripts/lane_table.tcl and"
 puts $rst "scripts/lane_merge.tcl, from \`\`$database\`\`. The next run overwrites it, so it"
 puts $rst "is not edited by hand."
 puts $rst ""
--- a/tests/cases/eco_hold_toggles.sed
+++ b/tests/cases/eco_hold_toggles.sed
@@ -0,0 +1,2 @@
+# With D on its own output the hold flop toggles from its unknown start and never settles.
+s/\.D(eco_emit_hold_d)/.D(eco_emit_hold_n)/
--- a/tests/cases/eco_scan_mux_bypassed.sed
+++ b/tests/cases/eco_scan_mux_bypassed.sed
@@ -0,0 +1,2 @@
+# The hold flop takes its next state straight, past the scan mux.
+s/\.D(eco_emit_hold_d)/.D(eco_emit_hold_next)/
--- a/tests/cases/eco_scan_mux_open.sed
+++ b/tests/cases/eco_scan_mux_open.sed
@@ -0,0 +1,2 @@
+# The functional side of the hold flop's scan mux is no longer shut by scan_en.
+s/\.B1(eco_emit_hold_shift_n)/.B1(eco_emit_hold_next)/
--- a/tests/cases/spares_used_other_flop.sed
+++ b/tests/cases/spares_used_other_flop.sed
@@ -0,0 +1,6 @@
+# Each used spare flop is swapped for the other flop of its group, which is on no clock.
+/,DFF/{
+s/_dff_0,/_dff_swap,/
+s/_dff_1,/_dff_0,/
+s/_dff_swap,/_dff_1,/
+}
--- a/tests/cases/spares_used_unclocked.tcl
+++ b/tests/cases/spares_used_unclocked.tcl
@@ -0,0 +1,25 @@
+# Every spare flop that the change used loses its clock.
+source flow/settings.tcl
+source flow/lefs.tcl
+read_def $::env(DEF)
+set block [ord::get_db_block]
+set table [open $::env(SPARES_USED)]
+gets $table
+set cut 0
+while {[gets $table line] >= 0} {
+  lassign [split $line ,] name master
+  if {![string match DFF* $master]} { continue }
+  set inst [$block findInst $name]
+  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
+    puts "no clocked $name to change"
+    exit 1
+  }
+  [$inst findITerm CLK] disconnect
+  incr cut
+}
+close $table
+if {!$cut} {
+  puts "no used spare flop in $::env(SPARES_USED)"
+  exit 1
+}
+write_def $::env(BAD_DEF)
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -77,7 +77,7 @@
   cdu dut (.*);
 
   // CONTROL OUTPUTS
-  // Read data is left out: it is only defined while s_axi_rvalid is high.
+  // Read data counts only while s_axi_rvalid is high, since it is defined only then.
   function automatic string unknown_outputs();
     string names = "";
     if ($isunknown(tx0_clk)) names = {names, " tx0_clk"};
@@ -93,6 +93,7 @@
     if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
     if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
     if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
+    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
     if ($isunknown(irq)) names = {names, " irq"};
     if ($isunknown(scan_out)) names = {names, " scan_out"};
     return names;
@@ -196,12 +197,14 @@
     phase = "all resets released";
     repeat (SETTLE) @(posedge core_clk);
     armed = 1'b1;
+    axi_read(12'h004);
     axi_write(12'h004, 32'h0000_0123);
     axi_read(12'h000);
 
-    // Each reset alone, with an access after it
+    // Each reset alone, then a read of CTRL, whose bits reach no other port, and an access
     foreach (reset_names[index]) begin
       pulse_reset(reset_names[index]);
+      axi_read(12'h004);
       axi_write(12'h010, 32'h0000_000f);
       axi_read(12'h008);
     end
--- a/tests/scan/chain_table.py
+++ b/tests/scan/chain_table.py
@@ -8,7 +8,26 @@
 PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
 KEPT_CELL = re.compile(r"^DFFASRHQNx1_ASAP7_75t_\w+$")
 SPARE_FLOP = re.compile(r"^spare_[a-z0-9]+_\d+_dff_\d+$")
-INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
+INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
+PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
+
+# Gates that a scan mux of spare cells is built from, by output Y
+GATES = {
+    "INV": lambda p: not p["A"],
+    "BUF": lambda p: p["A"],
+    "HB": lambda p: p["A"],
+    "AND2": lambda p: p["A"] and p["B"],
+    "OR2": lambda p: p["A"] or p["B"],
+    "NAND2": lambda p: not (p["A"] and p["B"]),
+    "NOR2": lambda p: not (p["A"] or p["B"]),
+    "XOR2": lambda p: p["A"] != p["B"],
+    "AOI22": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
+    "OAI22": lambda p: not ((p["A1"] or p["A2"]) and (p["B1"] or p["B2"])),
+}
+BUFFERS = ("BUF", "HB")
+GATE_CELL = re.compile(r"^(" + "|".join(GATES) + r")(?:(?<=HB)\d)?x\w*_ASAP7_75t_\w+$")
+MUX_DEPTH = 3                          # gates from D, buffers not counted
+MUX_INPUTS = 16
 
 
 def plain_name(name):
@@ -17,10 +36,78 @@
 
 def read_netlist(path):
     cells = {}
+    pins = {}
     with open(path) as netlist:
-        for cell, name in INSTANCE.findall(netlist.read()):
+        for cell, name, body in INSTANCE.findall(netlist.read()):
             cells[plain_name(name)] = cell
-    return cells
+            pins[plain_name(name)] = {pin: plain_name(net) for pin, net in PIN.findall(body)}
+    return cells, pins
+
+
+# SCAN MUX OF A SPARE FLOP
+# A spare flop has no scan input of its own, so a chain may pass through it only where its D
+# follows the previous element's output whenever scan_en is 1, and never reads that output
+# while scan_en is 0. Buffers are looked through, and the cone of D is evaluated for every
+# value of the nets that it reaches within a few gates.
+def scan_mux_fault(flop, previous_output, cells, pins, enable_nets):
+    drivers = {}
+    for name, connections in pins.items():
+        if GATE_CELL.match(cells[name]) and "Y" in connections:
+            drivers[connections["Y"]] = name
+
+    def source(net):
+        for _ in range(64):
+            gate = drivers.get(net)
+            if gate is None or GATE_CELL.match(cells[gate]).group(1) not in BUFFERS:
+                break
+            net = pins[gate].get("A", "")
+        return net
+
+    data = pins[flop].get("D")
+    if not data:
+        return "has no D connection"
+    enables = {source(net) for net in enable_nets}
+    scan_input = source(previous_output)
+
+    inputs = []
+    def collect(net, depth):
+        net = source(net)
+        if net in enables or net == scan_input or net not in drivers or depth == MUX_DEPTH:
+            if net not in inputs:
+                inputs.append(net)
+            return
+        for pin, net_in in pins[drivers[net]].items():
+            if pin != "Y":
+                collect(net_in, depth + 1)
+    collect(data, 0)
+    selects = [net for net in inputs if net in enables]
+    if len(selects) != 1:
+        return f"D depends on {len(selects)} scan enable nets, not one"
+    if scan_input not in inputs:
+        return f"D does not depend on {previous_output}, the output of the previous element"
+    if len(inputs) > MUX_INPUTS:
+        return f"D depends on {len(inputs)} nets, too many to evaluate"
+
+    def value(net, levels):
+        net = source(net)
+        if net not in levels:
+            gate = drivers[net]
+            kind = GATE_CELL.match(cells[gate]).group(1)
+            levels[net] = GATES[kind]({pin: value(net_in, levels)
+                                       for pin, net_in in pins[gate].items() if pin != "Y"})
+        return levels[net]
+
+    others = [net for net in inputs if net not in (selects[0], scan_input)]
+    for combination in range(1 << len(others)):
+        levels = {net: bool(combination >> index & 1) for index, net in enumerate(others)}
+        for scan_value in (False, True):
+            if value(data, dict(levels, **{selects[0]: True, scan_input: scan_value})) != scan_value:
+                return "D does not follow the scan input while scan_en is 1"
+        held = {value(data, dict(levels, **{selects[0]: False, scan_input: scan_value}))
+                for scan_value in (False, True)}
+        if len(held) != 1:
+            return "D reads the scan input while scan_en is 0"
+    return ""
 
 
 def read_report(path):
@@ -86,7 +173,7 @@
     if len(sys.argv) != 4:
         sys.exit("usage: chain_table.py NETLIST CHAIN_REPORT TABLE")
     netlist_path, report_path, table_path = sys.argv[1:]
-    cells = read_netlist(netlist_path)
+    cells, pins = read_netlist(netlist_path)
     chains = read_report(report_path)
     faults = []
 
@@ -108,23 +195,35 @@
             lockups.add(name)
 
     # CHAINS
+    # A spare flop on a chain stands for a scan flop once its scan mux is found in the netlist.
     if len(chains) != CHAIN_COUNT:
         faults.append(f"{len(chains)} chains in the report, {CHAIN_COUNT} expected")
+    enable_nets = {connections["SE"] for name, connections in pins.items()
+                   if name in scan_flops and "SE" in connections}
+    spares_on_chains = []
     seen = {}
     delays = []
     for index, chain in enumerate(chains):
         flops = [element for element in chain["elements"] if element[0] == "flop"]
         if len(flops) != chain["length"]:
             faults.append(f"chain {index}: {len(flops)} flops listed, length {chain['length']}")
+        previous_output = f"scan_in[{index}]"
         for kind, name, group in chain["elements"]:
             if kind == "flop":
-                if name not in scan_flops:
+                if name in spares:
+                    fault = scan_mux_fault(name, previous_output, cells, pins, enable_nets)
+                    if fault:
+                        faults.append(f"chain {index}: spare flop {name} {fault}")
+                    spares_on_chains.append(name)
+                elif name not in scan_flops:
                     faults.append(f"chain {index}: {name} is no scan flop of the netlist")
                 if name in seen:
                     faults.append(f"chain {index}: {name} is also in chain {seen[name]}")
                 seen[name] = index
             elif name not in lockups:
                 faults.append(f"chain {index}: lockup {name} is not in the netlist")
+            output_pin = "Q" if kind == "lockup" else "QN"
+            previous_output = pins.get(name, {}).get(output_pin, "")
         groups = [group for _, _, group in flops]
         faults.extend(f"chain {index}: {fault}" for fault in lockup_faults(chain["elements"]))
         if chain["invert"] != len(flops) % 2:
@@ -138,7 +237,10 @@
         faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
 
     print(f"scan flops {len(scan_flops)}, on chains {len(seen)}, lockups {len(lockups)}, "
-          f"kept {len(kept)}, spare flops off the chains {len(spares)}")
+          f"kept {len(kept)}, spare flops on the chains {len(spares_on_chains)}, "
+          f"spare flops off the chains {len(spares) - len(spares_on_chains)}")
+    for name in spares_on_chains:
+        print(f"  spare flop {name} on chain {seen.get(name, '-')} through its scan mux")
     if lengths:
         print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}")
     for name in kept:
