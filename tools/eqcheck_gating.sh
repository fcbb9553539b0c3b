#!/bin/sh
# Top RTL with its clock gates against an earlier top RTL, gates read as load enables
#   tools/eqcheck_gating.sh OUT_DIR GOLDEN_ROOT CANDIDATE_ROOT LIBS
# Each root holds rtl/ and designs/tnr_top.json. OUT_DIR must be a real path.
set -u
out=$1 golden=$2 candidate=$3 libs=$4
threads=${EQ_THREADS:-4}

lib_args=
lib_list=
read_libs=
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
  read_libs="$read_libs read_liberty -lib $lib;"
done

sources() {
  python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/tnr_top.json'))['files']))" $1
}

rm -rf $out && mkdir -p $out/in

# references, stripes as boxes
gatesyn ref --top tnr_top $lib_args --ignore-assertions --blackbox tnr_stripe --threads $threads \
  --findings $out/in/golden_findings.txt -o $out/in/golden.v $(sources $golden) > $out/ref_golden.log 2>&1 \
  || { echo "no reference of $golden"; exit 1; }
gatesyn ref --top tnr_top $lib_args --ignore-assertions --blackbox tnr_stripe --threads $threads \
  --findings $out/candidate_findings.txt -o $out/candidate_ref.v --json $out/candidate.json $(sources $candidate) \
  > $out/ref_candidate.log 2>&1 || { echo "no reference of $candidate"; exit 1; }

# candidate in single-bit cells
# The checker takes word cells in the golden only. Its candidate may hold no
# x either, so the reference's x (reads past an array end) become 0 there,
# which the golden's x as don't care covers.
yosys -q -l $out/lower.log -p "$read_libs read_verilog -lib $out/in/golden.v.boxes; read_json $out/candidate.json;
  hierarchy -top tnr_top; techmap; opt_clean; setundef -zero; stat;
  write_verilog -noattr -noexpr $out/in/candidate.v" > /dev/null 2>&1 || { echo "candidate not lowered"; exit 1; }

# The core reset leaves its synchronizer on a clock edge, and a gate held
# open by that reset still passes the edge. race: hold keeps that edge a
# reset one, as recovery timing guarantees; without it the checker lets
# the stage words load and reports a difference at out_data.
cat > $out/job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: 'tnr_top'
verilog_design2_top: 'tnr_top'
liberty_files: [$lib_list]
mode: reset
reset: {rst_n: 0, trst_n: 0}
reset_cycles: 2
race: hold
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock_gates: as_enables
clock: ['clk', 'sclk', 'tck']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
trace_vcd: 'difference.vcd'
EOF

( cd $out && eqcheck --config job.yaml > eqcheck.log 2>&1 )
status=$?
grep -E "^ +[0-9]+ +[\$]_DFF|sg13g2_slgcp" $out/lower.log | tail -6
grep -o 'Verdict: .*' $out/eqcheck.log | cut -c1-160
grep -o '"stores":\[[0-9, ]*\]\|"compare_points_compared":[0-9]*\|"wall_s":[0-9.]*' $out/report.json 2>/dev/null
exit $status
