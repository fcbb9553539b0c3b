# The whole design for static timing: both levels' netlists linked, each
# stripe copy with its own parasitics. Sourced by the flat timing and shift
# clock checks, which define fail, stripes and sdc_files first.
# env: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_STRIPE_NETLIST, FLAT_TOP_SPEF, FLAT_STRIPE_SPEF
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_STRIPE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_STRIPE_SPEF) $::sdc_files] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STRIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tnr_top
foreach stripe $stripes {
  set inst [get_cells -quiet $stripe]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "tnr_stripe"} {
    fail "no instance $stripe of tnr_stripe"
  }
  if {[llength [get_cells -quiet $stripe/*]] == 0} {
    fail "$stripe has no cells, so the stripe's netlist was not linked"
  }
}

# parasitics
# The stripe's SPEF is written for the stripe alone, so each copy reads it
# under its own instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach stripe $stripes {
  read_spef -path $stripe $::env(FLAT_STRIPE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unread parasitic annotation report: $annotation"
}
if {$unannotated + $partial > 0} {
  fail "$unannotated drivers without parasitics and $partial partly annotated"
}
