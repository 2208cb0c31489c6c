#!/usr/bin/env bash
# No tool runs. A stage that make -n would remake is stood in for by rewriting its outputs with new bytes, or
# by touching them where a case needs a rerun that writes the same bytes, and make is asked again until
# nothing is left to do.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/stamps.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
tree=$scratch/tree
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# sources, committed or not, with their dates
mkdir -p "$tree/build"
git -C "$root" ls-files --cached --others --exclude-standard > "$scratch/listed" \
  || { echo "FAIL: no git tree"; exit 1; }
(cd "$root" && while read -r file; do [ -f "$file" ] && echo "$file"; done) < "$scratch/listed" > "$scratch/files"
tar -cf - -C "$root" -T "$scratch/files" | tar -xf - -C "$tree" || { echo "FAIL: copy of the sources"; exit 1; }

goals="build/hxu_port/synth.v build/hxu_port/4_checks.rpt build/hxu_port/equiv.rpt build/hxu_port/hxu_port.lef
  build/hxu_port/hxu_port_ss.lib build/hxu_port/hxu_port_tt.lib build/hxu_port/hxu_port_ff.lib
  build/hxu_port/final.gds build/hxu_port/final_ss.spef build/hxu_top/4_checks.rpt build/hxu_top/final.gds
  build/hxu_top/final_ss.spef build/flat/ss_func_slack.rpt build/flat/ss_shift_slack.rpt build/flat/ff_func_slack.rpt
  build/flat/ff_shift_slack.rpt build/power/power_tt.tsv build/power/power_ss.tsv build/bench/verilator/hxu_tb"

# CI's own top, placed on views of the placed partition
ci_args="TOP_BUILD=build/hxu_top_ci TOP_PARTITION=placed"
ci_goals="build/hxu_top_ci/4_checks.rpt build/hxu_top_ci/5_place.def"

make_args=""
run_make() {
  make -C "$tree" --no-print-directory -j 2 THREADS=2 $make_args "$@"
}
run_both() {
  run_make "$@" $goals && run_make $ci_args "$@" $ci_goals
}

# files under build/ that make would remake, stamps left out
remade() {
  run_both -n --debug=b > "$scratch/dry.log" 2>&1 || { tail -5 "$scratch/dry.log"; return 1; }
  sed -n "s/.*Must remake target '\(build\/[^']*\)'.*/\1/p" "$scratch/dry.log" | grep -v '^build/stamps/' | sort -u
}

# the other outputs of a grouped rule, from make's database
run_both -p -n 2>/dev/null | sed -n 's/^#  Also makes: //p' | sort -u > "$scratch/groups"
[ -s "$scratch/groups" ] || fail "no grouped rules in make's database"
siblings() {
  awk -v target="$1" '{ for (i = 1; i <= NF; i++) if ($i == target) print }' "$scratch/groups" | tr ' ' '\n'
  echo "$1"
}

# settle same|changed: stand in for every stage that make would remake until none is left, and list them in rerun
settle() {
  : > "$scratch/rerun"
  for round in $(seq 1 40); do
    remade > "$scratch/round" || { fail "make -n failed"; return; }
    [ -s "$scratch/round" ] || break
    cat "$scratch/round" >> "$scratch/rerun"
    while read -r target; do
      for file in $(siblings "$target" | sort -u); do
        mkdir -p "$(dirname "$tree/$file")"
        if [ "$1" = same ]; then touch "$tree/$file"; else echo "round $round" >> "$tree/$file"; fi
      done
    done < "$scratch/round"
  done
  [ -s "$scratch/round" ] && fail "still remaking after 40 rounds"
  sort -u -o "$scratch/rerun" "$scratch/rerun"
  run_both -q > /dev/null 2>&1 || fail "make -q sees work left after the reruns"
}

# expect_exactly LIST: the reruns are these stages and no other
expect_exactly() {
  echo "$1" | tr ' ' '\n' | sed '/^$/d' | sort -u > "$scratch/expected"
  diff "$scratch/expected" "$scratch/rerun" > "$scratch/diff" \
    || fail "$(tr '\n' ' ' < "$scratch/diff") (< expected, > rerun)"
}

# expect_some LIST and expect_none PATTERN: a rerun of each, and none that matches
expect_some() {
  for target in $1; do
    siblings "$target" | grep -qxFf - "$scratch/rerun" || fail "$target did not rerun"
  done
}
expect_none() {
  grep -E "$1" "$scratch/rerun" | sed 's/^/unexpected rerun: /' | grep . && fail "reruns match $1"
}

top_layout="build/hxu_top/synth.v build/hxu_top/1_floorplan.odb build/hxu_top/2_pdn.odb build/hxu_top/3_scan.odb
  build/hxu_top/4_gpl.odb build/hxu_top/5_place.odb build/hxu_top/4_checks.rpt"
top_route="build/hxu_top/6_cts.odb build/hxu_top/7_groute.odb build/hxu_top/8_route.odb build/hxu_top/9_eco1.odb build/hxu_top/9_eco.odb
  build/hxu_top/9_shift1.odb build/hxu_top/9_shift.odb build/hxu_top/final.odb
  build/hxu_top/final.gds build/hxu_top/final_ss.spef build/flat/ss_func_slack.rpt build/flat/ss_shift_slack.rpt
  build/flat/ff_func_slack.rpt build/flat/ff_shift_slack.rpt build/power/power_tt.tsv build/power/power_ss.tsv"
port_all="build/hxu_port/synth.v build/hxu_port/1_floorplan.odb build/hxu_port/2_pdn.odb build/hxu_port/3_scan.odb
  build/hxu_port/4_gpl.odb build/hxu_port/5_place.odb build/hxu_port/4_checks.rpt build/hxu_port/4_gpl_func.v
  build/hxu_port/equiv.rpt build/hxu_port/6_cts.odb build/hxu_port/7_groute.odb build/hxu_port/8_route.odb
  build/hxu_port/final.odb build/hxu_port/final.gds build/hxu_port/hxu_port.lef build/hxu_port/hxu_port_ss.lib
  build/hxu_port/hxu_port_tt.lib build/hxu_port/hxu_port_ff.lib build/hxu_port/final_ss.spef"
ci_views="build/hxu_top_ci/views/hxu_port.lef build/hxu_top_ci/views/hxu_port_slow.lib"
ci_top="build/hxu_top_ci/synth.v build/hxu_top_ci/1_floorplan.odb build/hxu_top_ci/2_pdn.odb build/hxu_top_ci/3_scan.odb build/hxu_top_ci/4_gpl.odb
  build/hxu_top_ci/5_place.odb build/hxu_top_ci/4_checks.rpt"
bench="build/bench/verilator/hxu_tb build/power/verilator/hxu_power build/power/workload.vcd"

# empty build folder
remade > "$scratch/rerun" || fail "make -n failed on the empty folder"
expect_some "$port_all $top_layout $top_route $ci_views $ci_top $bench"
run_make -q $goals > /dev/null 2>&1
[ $? -eq 1 ] || fail "make -q does not answer 1 in the empty folder"
run_make $ci_args -q $ci_goals > /dev/null 2>&1
[ $? -eq 1 ] || fail "make -q does not answer 1 for CI's top in the empty folder"
echo "empty folder: $(wc -l < "$scratch/rerun") outputs to make"

# empty placeholders
settle same
echo "placeholders: $(wc -l < "$scratch/rerun") outputs"

# new dates, same content; the pin files are remade from their script with the same bytes
(cd "$tree" && touch $(cat "$scratch/files") build/hxu_port/synth.v build/hxu_port/5_place.odb build/hxu_top/final.v)
run_make -t flow/hxu_port/pin_order.cfg flow/hxu_top/pin_order.cfg > /dev/null
settle same
expect_exactly ""
echo "touched sources and outputs: $(wc -l < "$scratch/rerun") reruns"

# an RTL file of the top alone; a rerun that writes the same bytes stops the chain
echo "// edited" >> "$tree/rtl/hxu_tracker.sv"
settle same
expect_exactly "build/hxu_top/synth.v build/hxu_top_ci/synth.v build/bench/verilator/hxu_tb
  build/power/verilator/hxu_power"
echo "top RTL, same outputs: $(tr '\n' ' ' < "$scratch/rerun")"

echo "// edited again" >> "$tree/rtl/hxu_tracker.sv"
settle changed
expect_some "$top_layout $top_route $ci_top $bench"
expect_none '^build/hxu_port/|^build/hxu_top_ci/views/'
echo "top RTL, new outputs: $(tr '\n' ' ' < "$scratch/rerun")"

# an RTL file of the partition alone, which the equivalence check reads as well
echo "// edited" >> "$tree/rtl/hxu_ingress_fifo.sv"
settle same
expect_exactly "build/hxu_port/synth.v build/hxu_port/equiv.rpt build/bench/verilator/hxu_tb
  build/power/verilator/hxu_power"
echo "partition RTL, same outputs: $(tr '\n' ' ' < "$scratch/rerun")"

# a script of the top's clock tree, global routing and ECO stages
echo "# edited" >> "$tree/flow/hxu_top/refill.tcl"
settle same
expect_exactly "build/hxu_top/6_cts.odb build/hxu_top/7_groute.odb build/hxu_top/9_eco1.odb build/hxu_top/9_eco.odb build/hxu_top/9_shift1.odb
  build/hxu_top/9_shift.odb"
echo "top script, same outputs: $(tr '\n' ' ' < "$scratch/rerun")"

echo "# edited again" >> "$tree/flow/hxu_top/refill.tcl"
settle changed
expect_some "$top_route"
expect_none "^build/hxu_port/|^build/hxu_top_ci/|^build/bench/|^build/power/(verilator|workload)|$(echo $top_layout | tr ' ' '|')"
echo "top script, new outputs: $(tr '\n' ' ' < "$scratch/rerun")"

# an option in a recipe's own list, here the constraints of the partition's slow timing view
cp "$tree/Makefile" "$scratch/Makefile"
sed -i 's|^\(PORT_VIEW_ss = .*SDC_FILES=\)sdc/hxu_port.func.sdc|\1sdc/hxu_port.shift.sdc|' "$tree/Makefile"
cmp -s "$tree/Makefile" "$scratch/Makefile" && fail "no option of the slow view to edit"
settle same
expect_exactly "build/hxu_port/hxu_port_ss.lib"
echo "recipe option: $(tr '\n' ' ' < "$scratch/rerun")"

# a variable that changes results, then the thread count, which does not
make_args="EQUIV_BUDGET_S=900"
settle same
expect_exactly "build/hxu_port/equiv.rpt"
echo "equivalence budget: $(tr '\n' ' ' < "$scratch/rerun")"

make_args="EQUIV_BUDGET_S=900 THREADS=4"
settle same
expect_exactly ""
echo "thread count: $(wc -l < "$scratch/rerun") reruns"

if [ $failed -ne 0 ]; then
  echo "STAMPS FAIL"
  exit 1
fi
echo "STAMPS PASS"
