#!/usr/bin/env bash
set -u -o pipefail

odb=$1
out=$2
tech_mk=${TECH_MK:-build/flow/tech/tech.mk}
modes=${CLOCK_MODES:-func shift}
sdc_folder=${CLOCK_SDC_FOLDER:-constraints}
corners=${CLOCK_CORNERS:-slow typ fast}

fail() {
  echo "own-clock-tree: FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on PATH"
for name in RCX_RULES LAYER_RC CORNER_SCALE CLOCK INSERTION_CORNER INSERTION_LIMIT SKEW_LIMIT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$odb" "$tech_mk" "$RCX_RULES" "$LAYER_RC"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out"

# LIBRARIES BY CORNER
declare -A libs
while IFS= read -r line; do
  case $line in
    "TECH_SLOW_LIBS = "*) libs[slow]=${line#*= } ;;
    "TECH_TYP_LIBS = "*) libs[typ]=${line#*= } ;;
    "TECH_FAST_LIBS = "*) libs[fast]=${line#*= } ;;
  esac
done < "$tech_mk"

# ONE SESSION FOR EACH MODE AND CORNER
status=0
for mode in $modes; do
  [ -f "$sdc_folder/$mode.sdc" ] || fail "$sdc_folder/$mode.sdc does not exist"
  for corner in $corners; do
    [ -n "${libs[$corner]:-}" ] || fail "$tech_mk gives no libraries for corner $corner"
    log=$out/$mode.$corner.log
    LOG=$log MODE=$mode CORNER=$corner SDC=$sdc_folder/$mode.sdc LIBS="${libs[$corner]}" ODB=$odb \
      openroad -threads 2 -no_init -no_splash -exit scripts/own_clock_tree.tcl > "$log" 2>&1
    result=$?
    grep -E "^(MISS|own-clock-tree|$mode $corner)" "$log"
    if [ $result -ne 0 ]; then
      grep -q "^own-clock-tree: FAIL" "$log" || echo "own-clock-tree: FAIL: openroad stopped in $mode at $corner, see $log"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "own-clock-tree: FAIL on $odb"
  exit 1
fi
echo "own-clock-tree: PASS on $odb"
