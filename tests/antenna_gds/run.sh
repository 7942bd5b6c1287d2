#!/usr/bin/env bash
# Own test of scripts/signoff/antenna_gds.py on one-gate layouts written by
# make_probe.py: each variant must give its expected verdict.
set -u -o pipefail
cd "$(dirname "$0")/../.."
out=build/ci/antenna_gds
rm -rf "$out"
mkdir -p "$out"
python=${PYTHON_EXE:-python3}
status=0
for case in none:1 joined:0 late:1 near:0; do
  variant=${case%%:*}
  expected=${case##*:}
  if ! "$python" tests/antenna_gds/make_probe.py "$out/$variant.gds" "$variant"; then
    echo "FAIL $variant: the probe layout was not written"
    status=1
    continue
  fi
  python3 scripts/signoff/antenna_gds.py "$out/$variant.gds" --top antenna_probe --out "$out/$variant" --threads 2 \
    > "$out/$variant.txt" 2>&1
  result=$?
  tail -n 1 "$out/$variant.txt"
  if [ "$result" -ne "$expected" ]; then
    echo "FAIL $variant: exit status $result, expected $expected"
    status=1
  elif [ "$variant" = near ] && ! grep -q "0 gates over a limit, 1 gates standing" "$out/$variant.txt"; then
    echo "FAIL near: its ratio was not listed as standing"
    status=1
  else
    echo "ok   $variant: exit status $result"
  fi
done
exit $status
