#!/usr/bin/env bash
# ============================================================================
# check_placed_test.sh : placed-partition check against damaged copies
# ============================================================================
set -u
cd "$(dirname "$0")/.."

original=$1
work=$CHECK_WORK
failures=0

run_check() {
  local database=$1 log=$2 pending=$3
  ( . "$CHECK_SETTINGS_FILE" &&
    CHECK_LEVEL=txa_subblock CHECK_DB=$database CHECK_PENDING=$pending \
    openroad -exit -no_init -threads 2 scripts/check_placed.tcl ) > "$log" 2>&1
}

damage() {
  DAMAGE=$1 DAMAGE_IN=$2 DAMAGE_OUT=$3 \
    openroad -exit -no_init -threads 2 scripts/check_placed_damage.tcl > "${3%.odb}_damage.log" 2>&1
}

expect() {
  local log=$1 pattern=$2 what=$3
  if grep -qE "$pattern" "$log"; then
    echo "PASS $what"
  else
    echo "FAIL $what ($(basename "$log"))"
    failures=1
  fi
}

expect_exit() {
  local status=$1 log=$2
  if [ "$status" -ne 1 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "FAIL $(basename "$log") exit $status, expected 1 with its closing line"
    failures=1
  fi
}

# One damaged copy: the damage applied to an input database, the check run
# on it with a pending list, and the line that it must print. A copy that
# must fail exits 1 with its closing line. Leaves the copy's log in $log.
damaged_case() {
  local kind=$1 input=$2 name=$3 pending=$4 outcome=$5 pattern=$6 what=$7
  local database=$work/$name.odb status=0
  log=$work/$name.log
  if [ ! -f "$input" ] || ! damage "$kind" "$input" "$database"; then
    echo "FAIL $kind damage not applied"
    failures=1
    return 1
  fi
  run_check "$database" "$log" "$pending" || status=$?
  if [ "$outcome" = fail ]; then
    expect_exit $status "$log"
  fi
  expect "$log" "$pattern" "$what"
}

# ---------------------------------------------------------------- undamaged
# The items under test must pass here, or a damaged copy proves nothing.
# Copies of an earlier run go first, so that none stands in for a damage
# that fails now.
rm -f "$work"/damaged_*.odb "$work"/deep_*.odb
: > "$work/empty.pending"
run_check "$original" "$work/undamaged.log" "$work/empty.pending"
expect "$work/undamaged.log" '^PASS macro_placement ' "undamaged partition passes macro_placement"
expect "$work/undamaged.log" '^PASS pin_edges ' "undamaged partition passes pin_edges"
expect "$work/undamaged.log" '^PASS pin_clearance ' "undamaged partition passes pin_clearance"
expect "$work/undamaged.log" '^PASS scan_entry ' "undamaged partition passes scan_entry"

# ---------------------------------------------------------------- damaged copies
# Bank 0's buffer 0 stands R0 where MY is planned.
damaged_case sram_orientation "$original" damaged_sram "$work/empty.pending" fail \
  '^FAIL macro_placement .*bank 0 buffer 0 R0' "turned SRAM fails macro_placement"

# wr_valid[0] moves to the east edge of the turned copy. The pending list
# covers the turned SRAM, which must then be listed, and the routing layer,
# whose row covers nothing and must be reported stale.
cat > "$work/test.pending" <<ROWS
check_placed.txa_subblock.macro_placement SRAM turned on purpose
check_placed.txa_subblock.routing_layer covers nothing
ROWS
if damaged_case pin_east "$work/damaged_sram.odb" damaged_pin "$work/test.pending" fail \
     '^FAIL pin_edges .*wr_valid\[0\] east' "moved pin fails pin_edges"; then
  expect "$log" '^MISS macro_placement .* listed$' "pending row lists macro_placement"
  expect "$log" '^FAIL stale pending row check_placed.txa_subblock.routing_layer ' \
    "pending row without a failure is stale"
fi

# wr_valid[0] moved onto the north end of an M5 supply strap
damaged_case pin_on_strap "$original" damaged_strap "$work/empty.pending" fail \
  '^FAIL pin_clearance .*wr_valid\[0\]' "pin on a strap fails pin_clearance"

# The first flop of chain 0 also takes scan_in[0] on its D pin
damaged_case scan_in_to_d "$original" damaged_scan "$work/empty.pending" fail \
  '^FAIL scan_entry .*scan_in\[0\] reaches .*/D' "scan_in on a D pin fails scan_entry"

# Ten buffers in front of the first flop's SI pin keep scan_entry passing;
# ten from scan_in[0] to its D pin fail it on the D pin, not on a buffer
damaged_case scan_in_deep_si "$original" deep_si "$work/empty.pending" pass \
  '^PASS scan_entry ' "ten buffers in front of an SI pin pass scan_entry"
damaged_case scan_in_deep_d "$original" deep_d "$work/empty.pending" fail \
  '^FAIL scan_entry .*scan_in\[0\] reaches [^,]*/D' "ten buffers from scan_in to a D pin fail scan_entry on the D pin"

grep -hE '^(FAIL|MISS) (macro_placement|pin_edges|pin_clearance|scan_entry|stale)' "$work/damaged_sram.log" \
  "$work/damaged_pin.log" "$work/damaged_strap.log" "$work/damaged_scan.log" "$work/deep_d.log"
exit $failures
