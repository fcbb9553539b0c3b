#!/bin/sh
# Equivalence of the top's units with their own RTL, then of the top's glue
# with every unit and stripe as a box, on a netlist from tools/synth.tcl with its units argument
#   tools/eqcheck_units.sh OUT_DIR NETLIST LIBS SOURCES STRIPE UNIT[:RESET]..
# OUT_DIR must be a real path (eqcheck refuses links). A unit's clocks are
# its clock inputs, and its scan_en and test_mode inputs are held at 0.
set -u
out=$1 netlist=$2 libs=$3 sources=$4 stripe=$5
shift 5
threads=${EQ_THREADS:-8}

lib_args=
lib_list=
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# $1 top, $2 folder, $3 reset input or -, $4 further ref options
check() {
  rm -rf $2 && mkdir -p $2/in
  gatesyn ref --top $1 $lib_args --ignore-assertions $4 \
    --findings $2/in/findings.txt -o $2/in/ref.v $sources > $2/ref.log 2>&1 || { echo "$1: no reference"; return 1; }
  if [ $1 = tnr_top ]; then
    awk '/^module tnr_top\(/,/^endmodule/' $netlist > $2/in/netlist.v
  else
    cp $netlist $2/in/netlist.v
  fi

  clocks=
  for port in clk sclk tck tap_clk; do
    grep -qx "  input $port;" $2/in/ref.v && clocks="$clocks${clocks:+, }'$port'"
  done
  held=
  for port in scan_en test_mode; do
    grep -qx "  input $port;" $2/in/ref.v && held="$held${held:+, }$port: 0"
  done

  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$1'"
    echo "verilog_design2_top: '$1'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "constants: {$held}"
    if [ $3 != - ]; then
      echo "reset: {$3: 0}"
      echo "reset_cycles: 1"
    fi
    case $clocks in *,*) echo "control_rule: off" ;; esac
    echo "threads: $threads"
    echo "budget_wall_s: 600"
    echo "report_json: 'report.json'"
  } > $2/job.yaml

  ( cd $2 && eqcheck --config job.yaml > eqcheck.log 2>&1 )
  status=$?
  points=$(grep -o '"compare_points":{"collected":[0-9]*' $2/report.json 2>/dev/null | head -1 | grep -o '[0-9]*$')
  echo "$1: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $2/eqcheck.log || echo "no verdict, exit $status"), ${points:-no} compare points"
  return $status
}

# units, then the glue
failed=0
boxes="--blackbox $stripe"
for spec in "$@"; do
  unit=${spec%%:*}
  reset=-
  case $spec in *:*) reset=${spec#*:} ;; esac
  check $unit $out/$unit $reset "" || failed=1
  boxes="$boxes --blackbox $unit"
done
check tnr_top $out/glue - "$boxes" || failed=1
exit $failed
