# Checks of a placed block for CI: constraints, supplies and placement
# env: LIBS_SLOW, LIBS_FAST, ODB_FILE, SDC_FILE, SUPPLY_NETS, REPORT_DIR
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# Constraints: the make target fails on any warning between these markers
puts "constraints begin"
read_sdc $::env(SDC_FILE)
puts "constraints end"

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $::env(REPORT_DIR)/unconstrained.rpt
set unconstrained 0
set report [open $::env(REPORT_DIR)/unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+\S+} $line] && ![regexp {[Ww]arning} $line]} {
    incr unconstrained
  }
}
close $report
result "unconstrained ends" [expr {$unconstrained == 0}] "$unconstrained, listed in unconstrained.rpt"

# Supply pins of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_supplies
        if {$open_supplies <= 5} {
          puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
}
result "supply pins" [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"

foreach net $::env(SUPPLY_NETS) {
  set ok [expr {![catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt} message]}]
  result "grid $net" $ok [expr {$ok ? "connected" : $message}]
}

# Legal placement, macros on the manufacturing grid
set ok [expr {![catch {check_placement -report_file_name $::env(REPORT_DIR)/placement.rpt} message]}]
result placement $ok [expr {$ok ? "legal" : $message}]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set off_grid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      incr off_grid
    }
  }
}
result "macro grid" [expr {$off_grid == 0}] "$off_grid macros off the $grid dbu grid"

puts "$failures checks failed"
exit [expr {$failures > 0}]
