#!/usr/bin/env bash
# The kit's antenna deck made stricter at run time, on the block's GDS.
#
# The kit's deck lets a diode that only a higher metal joins protect a gate at
# every lower metal. This run derives a stricter deck from the kit's own (in the
# output folder, never in the project): every gate is judged by the limit for a
# gate without a diode, and a layer's metal counts toward the ratio only while no
# diode is joined to the net up to that layer. Any item in its report fails the
# run, as does a missing or
# unreadable report.
#
#   tests/antenna_strict/run.sh GDS TOPCELL OUT [THREADS]
#   tests/antenna_strict/run.sh --bad OUT     builds a small GDS with one gate on
#                                             a long Metal1 wire; the run must fail
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ "${1:-}" = "--bad" ]; then
  out=$2
  mkdir -p "$out"
  klayout -b -r "$here/bad_gds.py" -rd out="$out/bad.gds" > "$out/bad_gds.log" 2>&1 \
    || { cat "$out/bad_gds.log"; echo "antenna strict --bad: the bad GDS was not written"; exit 1; }
  if "$0" "$out/bad.gds" antenna_bad "$out/run" 1; then
    echo "antenna strict --bad: the deck passed a gate on a long wire"; exit 1
  fi
  echo "antenna strict --bad: the bad layout failed, as it must"
  exit 0
fi

gds=$1; top=$2; out=$3; threads=${4:-4}
[ -f "$gds" ] || { echo "antenna strict: $gds is missing"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "antenna strict: the kit's antenna deck is missing"; exit 1; }
command -v klayout >/dev/null || { echo "antenna strict: klayout is not installed"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
# each of the three edits must have taken
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF -- "$edit" "$deck" || { echo "antenna strict: the deck edit '$edit' did not take"; exit 1; }
done

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 \
  || { tail -20 "$out/klayout.log"; echo "antenna strict: the deck stopped"; exit 1; }
echo "antenna strict: deck ran in $(( $(date +%s) - start )) s"

python3 "$here/count.py" "$out/antenna.lyrdb"
