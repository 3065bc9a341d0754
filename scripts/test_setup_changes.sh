#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_setup_changes.sh    Change-list checks of the margin stage
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/checks/setup_changes
mkdir -p "$out"
changes=build/mattole_fwd/margin/changes.txt
threads=4

# Each planted fault must stop the apply step with its own message, before
# anything is written
first_resize=$(grep -m1 '^resize' "$changes")
first_route=$(grep -m1 '^route' "$changes")
read -r _ name from to _ <<<"$first_resize"

sed "0,/^resize/s/^resize /resize_cell /" "$changes" > "$out/unknown_line.changes"
sed "0,/^resize $name $from /s//resize $name sg13g2_xor2_1 /" "$changes" > "$out/wrong_master.changes"
grep -v -x -F "$first_route" "$changes" > "$out/missing_route.changes"
sed "0,/^remove /s/^remove .*/remove $name/" "$changes" > "$out/not_fill.changes"

status=0
for case in unknown_line:FLW-0095 wrong_master:FLW-0098 missing_route:FLW-0099 not_fill:FLW-0097; do
  label=${case%%:*}
  message=${case##*:}
  if cmp -s "$changes" "$out/$label.changes"; then
    echo "FAIL  $label: the planted list equals the search's"
    status=1
    continue
  fi
  if MARGIN_STEP=apply MARGIN_CHANGES="$out/$label.changes" NUM_THREADS=$threads \
      openroad -exit -no_init -no_splash -threads $threads flow/margin.tcl > "$out/$label.log" 2>&1; then
    echo "FAIL  $label: the apply step passed a planted list"
    status=1
  elif grep -q "$message" "$out/$label.log"; then
    echo "PASS  $label stops the apply step ($message)"
  else
    echo "FAIL  $label: the apply step stopped without $message"
    tail -3 "$out/$label.log"
    status=1
  fi
done
exit $status
