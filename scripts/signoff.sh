#!/bin/bash
# Both levels from a clean checkout to GDS, ECO rounds included, then
# sign-off of each level and the project's own checks. Every step runs
# even when an earlier one failed, and the run fails if any step did.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-6}
rounds=${ECO_ROUNDS:-3}
stripe_views=$PWD/build/tnr_stripe
failed=()
mkdir -p build/signoff

step() {
  local name=$1
  shift
  echo "== $name ($(date -u +%H:%M:%S))"
  if "$@"; then
    echo "pass  $name"
  else
    echo "FAIL  $name"
    failed+=("$name")
    return 1
  fi
}

# A timing run is clean when every check it ran passed and the margins kept
# since release 1.1 hold: setup at least 0.25 ns (3% of the period) and hold
# at least 0.05 ns in every mode and corner. The verdict alone does not
# serve, because a check listed in signoff/pending leaves it OPEN.
margins() {
  python3 -c '
import json, re, sys
report = json.load(open(sys.argv[1]))
floor = {"setup": 0.25, "hold": 0.05}
short = []
for name, value in report.get("figures", {}).items():
    match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_([a-z]+_[\w.]+)_ns", name)
    if match and value < floor[match.group(1)]:
        short.append((value - floor[match.group(1)], match.group(2), name, value))
for side in floor:
    if side + "_slack_ns" not in report.get("figures", {}):
        short.append((-1.0, "func", side + "_slack_ns", "missing"))
for gap, mode, name, value in sorted(short):
    print(mode, name, value)' "$1"
}

all_passed() {
  test -f "$1/report.json" || { echo "$1: no report"; return 1; }
  python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
bad = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
print("checks not passed:", " ".join(bad) if bad else "none")
sys.exit(1 if bad else 0)' "$1/report.json" || return 1
  local short
  short=$(margins "$1/report.json")
  if [ -n "$short" ]; then
    echo "margins not kept:"
    echo "$short" | sed 's/^/  /'
    return 1
  fi
  echo "margins kept: setup at least 0.25 ns, hold at least 0.05 ns"
}

# The mode of the worst failing timing item, else of the widest margin
# shortfall, so that the next ECO round repairs in that mode's constraints
# (bist shares func's)
worst_mode() {
  python3 -c '
import json, re, sys
report = json.load(open(sys.argv[1]))
worst = None
for item in report["checks"].get("slack", {}).get("items", []):
    match = re.match(r"\w+/(\w+)/\S+", item["name"])
    value = re.match(r"(-[\d.]+) ns", item["text"])
    if item["status"] != "pass" and match and value:
        slack = float(value.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, match.group(1))
mode = worst[1] if worst else (sys.argv[2] or "func")
print("bist" == mode and "func" or mode)' "$1/report.json" "$(margins "$1/report.json" | head -1 | cut -d' ' -f1)"
}

# Timing sign-off of the routed level, and an ECO round on its parasitics
# while it fails, at most $rounds rounds
eco_rounds() {
  local level=$1 target=$2 variable=$3
  shift 3
  local round out mode
  for round in $(seq 1 "$rounds"); do
    out=build/signoff/$level.round$round
    rm -rf "$out"
    signoff run signoff/$level.toml --only slack,electrical -j "$jobs" --out "$out" "$@" > "$out.log" 2>&1
    tail -1 "$out.log"
    test -f "$out/report.json" || { echo "$out: no report"; return 1; }
    if all_passed "$out"; then
      return 0
    fi
    mode=$(worst_mode "$out")
    echo "ECO round $round in $mode mode"
    make "$target" "$variable=$PWD/$out/parasitics" ECO_SDC="$PWD/constraints/${level}_$mode.sdc" \
      STRIPE_VIEWS="$stripe_views" || return 1
  done
  out=build/signoff/$level.round$((rounds + 1))
  rm -rf "$out"
  signoff run signoff/$level.toml --only slack,electrical -j "$jobs" --out "$out" "$@" > "$out.log" 2>&1
  tail -1 "$out.log"
  all_passed "$out"
}

# Whole sign-off of a level, held to the same rule as the ECO rounds: an
# OPEN verdict exits 0 but leaves the level not signed off
signed_off() {
  signoff run signoff/$1.toml -j "$jobs" --record || return 1
  all_passed build/signoff/$1
}

# Stripe
step "stripe layout" make final-stripe
step "stripe ECO" eco_rounds tnr_stripe eco-stripe SIGNOFF_PARASITICS
step "stripe views" make stripe-final-views
rm -rf build/signoff/tnr_stripe
step "stripe sign-off" signed_off tnr_stripe

# Top, on the stripe's final views
step "top layout" make final-top STRIPE_VIEWS="$stripe_views"
step "top ECO" eco_rounds tnr_top eco-top TOP_SIGNOFF_PARASITICS
rm -rf build/signoff/tnr_top
step "top sign-off" signed_off tnr_top
step "hand-off views" make handoff STRIPE_VIEWS="$stripe_views"

# Equivalence with the RTL: the routed levels in functional and capture
# mode, and the top unit by unit
for target in equiv-stripe-final equiv-stripe-capture equiv-top-final equiv-top-capture equiv-top-units; do
  step "$target" make "$target"
done

# Own checks on both levels' final netlists, parasitics and layouts
# and each of them on its planted bad input, where it must fail
for check in checks check-sram-model check-floorplan check-flat-timing check-shift-clocks check-scan-shift check-bist-netlist check-shift-ir check-throughput \
    check-sram-model-bad check-floorplan-bad check-flat-timing-bad check-shift-clocks-bad check-scan-shift-bad check-bist-netlist-bad check-shift-ir-bad check-throughput-bad \
    equiv-stripe-capture-bad equiv-top-final-bad equiv-top-capture-bad equiv-top-units-bad; do
  step "$check" make "$check" STRIPE_VIEWS="$stripe_views"
done

echo "== done ($(date -u +%H:%M:%S))"
if [ ${#failed[@]} -gt 0 ]; then
  printf 'FAIL  %s\n' "${failed[@]}"
  exit 1
fi
echo "PASS  every level and every own check"
