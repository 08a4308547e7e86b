#!/bin/bash
# Release 2.1's bench against release 2.0's RTL and against faults planted
# in the patched RTL, through the Makefile's bench rule
#
#   release_21_bench.sh release-2.0 DIR
#   release_21_bench.sh faults DIR
#
# Run from the checkout. SRC is the patched copy (rtl/ and tb/), BASE holds
# release 2.0's rtl/, DESIGN names the files whose bench runs are taken, and
# PERIOD is put after each run's own plusargs, as the release's bench rule
# does.

set -u
mode=${1:?mode}
out=${2:?folder}
: "${SRC:?}" "${BASE:?}" "${DESIGN:?}"
PERIOD=${PERIOD:-7.407}
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}

top_rtl=$($PYTHON -c 'import json; print(" ".join(json.load(open("designs/qte_top.json"))["files"]))') || exit 1
bench_files="$SRC/tb/qte_model_pkg.sv $SRC/tb/qte_stimulus_pkg.sv $SRC/tb/qte_tb.sv"

# bench DIR ROOT PATTERN: the design's runs whose plusargs match PATTERN, on
# the RTL under ROOT
bench() {
  mkdir -p "$1"
  $PYTHON -c 'import json, re, sys; \
    runs = [run + " +period_ns=" + sys.argv[1] for name in sys.argv[3:] \
            for run in json.load(open(name))["bench"]["plusargs"] if re.search(sys.argv[2], run)]; \
    json.dump({"generated": "by release_21_bench.sh from " + " ".join(sys.argv[3:]), "bench": {"plusargs": runs}}, \
              sys.stdout, indent=2)' "$PERIOD" "$3" $DESIGN > "$1/runs.json" || return 1
  make --no-print-directory bench BENCH_DESIGN="$1/runs.json" BENCH_DIR="$1" THREADS="$THREADS" \
    TOP_RTL="$(printf "$2/%s " $top_rtl)" BENCH_FILES="$bench_files" > "$1/bench.log" 2>&1
  test -s "$1/runs.txt"
}

# A run that finished and counted its errors, as against a crash or the
# watchdog
judged_fail() {
  grep -q '^BENCH FAIL [0-9]* errors' "$1"
}

passed() {
  grep -q '^BENCH PASS' "$1" && ! grep -q '^BENCH FAIL' "$1"
}

first_line() {
  grep -m 1 '^ERROR\|^BOUNDS\|^CHOICE\|^BENCH FAIL' "$1"
}

# release-2.0: the locked runs pass on release 2.0's RTL, and each
# misaddressed run fails in its window check, since release 2.0 never sets
# the flag
release_20() {
  local status=0 run=0 args log
  bench "$out" "$BASE" . || { echo "FAIL no bench run on release 2.0's RTL"; return 1; }
  while read -r args; do
    run=$((run + 1))
    log=$out/run$run.log
    case "$args" in
      *test=misaddressed*)
        if judged_fail "$log" && grep -q 'out_error_flags\[4\] still low' "$log"; then
          echo "fails as it must: $args: $(first_line "$log")"
        else
          echo "FAIL $args does not fail in its window check on release 2.0's RTL ($log)"
          status=1
        fi ;;
      *)
        if passed "$log"; then
          echo "PASS $args"
        else
          echo "FAIL $args on release 2.0's RTL: $(first_line "$log")"
          status=1
        fi ;;
    esac
  done < "$out/runs.txt"
  return $status
}

# Planted faults: name, file, substitution, and the tests that must fail
FAULTS=(
  "clear_not_exempt#qte_input.sv#s/error_flags <= \{1'b0, alloc_misaddressed, 4'b0000\};/error_flags <= '0;/#misaddressed_clear"
  "clear_keeps_flags#qte_input.sv#s/error_flags <= \{1'b0, alloc_misaddressed, 4'b0000\};/error_flags <= alloc_misaddressed ? error_flags | 6'b010000 : 6'b000000;/#misaddressed_clear"
  "flag_two_late#qte_rate.sv#s/assign alloc_misaddressed = alloc_go && alloc_channel_q >= 4'\(CHANNELS\);/logic [1:0] misaddressed_late;\n  always_ff \@(posedge clk) misaddressed_late <= {misaddressed_late[0], alloc_go && alloc_channel_q >= 4'(CHANNELS)};\n  assign alloc_misaddressed = misaddressed_late[1];/#misaddressed misaddressed_clear"
  "flag_at_copy#qte_rate.sv#s/assign alloc_misaddressed = alloc_go && alloc_channel_q >= 4'\(CHANNELS\);/assign alloc_misaddressed = alloc_take && alloc_channel >= 4'(CHANNELS);/#misaddressed misaddressed_clear misaddressed_pairs misaddressed_resets misaddressed_phase"
  "channel_12_missed#qte_rate.sv#s/assign alloc_misaddressed = alloc_go && alloc_channel_q >= 4'\(CHANNELS\);/assign alloc_misaddressed = alloc_go && alloc_channel_q > 4'(CHANNELS);/#misaddressed misaddressed_clear misaddressed_pairs misaddressed_resets misaddressed_phase"
  "writes_alias#qte_rate.sv#s/assign alloc_write = alloc_go && alloc_channel_q < 4'\(CHANNELS\);/assign alloc_write = alloc_go;/; s/ram_address <= \{3'b000, alloc_channel_q, 1'b1\};/ram_address <= {3'b000, alloc_channel_q >= 4'(CHANNELS) ? {2'b00, alloc_channel_q[1:0]} : alloc_channel_q, 1'b1};/#misaddressed"
)

faults() {
  local status=0 entry name file edit tests copy run args log test failed required
  for entry in "${FAULTS[@]}"; do
    IFS='#' read -r name file edit tests <<< "$entry"
    copy=$out/$name
    rm -rf "$copy" && mkdir -p "$copy" && cp -r "$SRC/rtl" "$copy/" || return 1
    perl -0pi -e "$edit" "$copy/rtl/$file"
    if cmp -s "$SRC/rtl/$file" "$copy/rtl/$file"; then
      echo "FAIL $name: the substitution changed nothing in $file"
      status=1
      continue
    fi
    bench "$copy/bench" "$copy" 'test=misaddressed' || { echo "FAIL $name: no bench run"; status=1; continue; }
    run=0
    failed=0
    required=""
    while read -r args; do
      run=$((run + 1))
      log=$copy/bench/run$run.log
      test=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$args")
      if judged_fail "$log"; then
        failed=$((failed + 1))
        [ -n "$required" ] || ! grep -qw "$test" <<< "$tests" || required="$args: $(first_line "$log")"
      elif grep -qw "$test" <<< "$tests"; then
        echo "FAIL $name: $args does not fail ($log)"
        status=1
      fi
    done < "$copy/bench/runs.txt"
    echo "$name: $failed of $run runs fail; $required"
  done
  return $status
}

case "$mode" in
  release-2.0) release_20 ;;
  faults) faults ;;
  *) echo "unknown mode $mode"; exit 1 ;;
esac
