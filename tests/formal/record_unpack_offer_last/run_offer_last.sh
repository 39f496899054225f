#!/usr/bin/env bash
# Offer-last mutant proof of the record unpacker
set -euo pipefail
cd "$(dirname "$0")/../../.."

here=tests/formal/record_unpack_offer_last
out=$(pwd)/build/tests/formal/record_unpack_offer_last
task=tracker

# Swap in a fill that may name any buffer, to show that the proof then fails
case "${1:-}" in
  "") ;;
  --any-fill) task=any_fill ;;
  *) echo "usage: run_offer_last.sh [--any-fill]" >&2; exit 2 ;;
esac
mkdir -p "$out"

# Write the mutant from the RTL
echo "offer_last: writing the mutant of rtl/bpe_record_unpack.sv"
python3 "$here/make_mutant.py" rtl/bpe_record_unpack.sv "$out/bpe_record_unpack_mutant.sv"

# Read a job's verdict from its status file
verdict() {
  if [ -f "$1/status" ]; then
    cut -d' ' -f1 "$1/status"
  else
    echo ERROR
  fi
}

# Prove the ports equal
echo "offer_last: proving the unit and its mutant equal at every port, $task assumptions"
start=$(date +%s)
(cd "$here" && sby -f -d "$out/prove_$task" prove.sby "$task") > "$out/prove_$task.log" 2>&1 || true
prove=$(verdict "$out/prove_$task")
echo "offer_last: proof $prove in $(( $(date +%s) - start )) s"
grep -E "summary: (engine_0|successful|counterexample|  failed)" "$out/prove_$task.log" | sed 's/^SBY.*summary: /offer_last:   /' || true

# Show that a false claim fails under the same assumptions
echo "offer_last: checking that a false claim fails"
start=$(date +%s)
(cd "$here" && sby -f -d "$out/neg" neg.sby) > "$out/neg.log" 2>&1 || true
negative=$(verdict "$out/neg")
echo "offer_last: false claim $negative in $(( $(date +%s) - start )) s"
grep -E "summary: (engine_0|  failed)" "$out/neg.log" | sed 's/^SBY.*summary: /offer_last:   /' || true

# Pass only on a proof and a failed false claim
if [ "$prove" = PASS ] && [ "$negative" = FAIL ]; then
  echo "OFFER-LAST PASS"
  exit 0
fi
echo "OFFER-LAST FAIL"
exit 1
