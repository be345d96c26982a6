#!/usr/bin/env bash
# Proves a surviving mutant equal to the RTL at the ports of a unit that contains it, or shows the
# difference. Usage: scripts/mutant_proof.sh NAME, with NAME one of 17, 27, 17-b0.
# Exit as the checker's: 0 equivalent, 1 not equivalent (trace.vcd), 2 no answer, 3 and up a fault.
set -euo pipefail

cd "$(dirname "$0")/.."
source tools/mutant_tools.sh

name=${1:?usage: $0 NAME (17, 27, 17-b0)}

# Each mutant: the file, one sed edit that carries it, and the unit to compare.
# The init unit is the reset synchronizer of clk, both initialization walks and the busy terms
# that the top derives from them, so every reader of init_busy and core_busy sits outside it.
case $name in
  17)
    file=rtl/dpe.v
    edit="87s/~(a_init_done & b_init_done)/~(1'b1 \& b_init_done)/"
    unit=init ;;
  17-b0)
    file=rtl/dpe.v
    edit="87s/~(a_init_done & b_init_done)/~(a_init_done \& 1'b0)/"
    unit=init ;;
  27)
    # page_cut7 reads as 1 wherever it is used: its one reader is crossed7
    file=rtl/dpe_fetch.v
    edit="/wire *crossed7 *=/s/: page_cut7;/: 1'b1;/"
    unit=fetch ;;
  *)
    echo "mutant_proof: no mutant $name" >&2
    exit 4 ;;
esac

work=build/mutants/$name
rm -rf "$work"
mkdir -p "$work/in/golden" "$work/in/mutant"
cp rtl/*.v "$work/in/golden/"
cp rtl/*.v "$work/in/mutant/"
sed -i "$edit" "$work/in/mutant/$(basename "$file")"

changed=$(diff "$file" "$work/in/mutant/$(basename "$file")" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "mutant_proof: the edit of $name changed $changed lines of $file, not one" >&2
  exit 4
fi
diff "$file" "$work/in/mutant/$(basename "$file")" | sed "s|^|$name: |" || true

# unit
case $unit in
  init)
    top=dpe_init_unit
    for design in golden mutant; do
      dir=$work/in/$design
      python3 scripts/mutant_unit.py --top "$dir/dpe.v" \
        --modules "$dir/dpe_reset_sync.v" "$dir/dpe_qctx.v" "$dir/dpe_xlate.v" \
        --instances u_core_reset u_qctx u_xlate --wires init_busy core_busy \
        --name "$top" -o "$dir/$top.v"
    done
    sources="$top.v dpe_reset_sync.v dpe_qctx.v dpe_xlate.v dpe_sram_256x128.v"
    clock=clk
    reset="rst_n: 0"
    constants="test_mode: 0" ;;
  fetch)
    top=dpe_fetch
    sources="dpe_fetch.v"
    clock=clk
    reset="rst: 1"
    constants="" ;;
esac

# Both resets are held for 64 clk cycles, the plan's minimum.
reset_cycles=64

for design in golden mutant; do
  dir=$work/in/$design
  mutant_reference "$top" "$work/in/$design.ref.v" $(printf "$dir/%s " $sources) \
    > "$work/$design.ref.log" 2>&1 || { tail -n 20 "$work/$design.ref.log"; exit 4; }
  mutant_lower "$work/in/$design.ref.v" "$top" "$work/in/$design.v" \
    > "$work/$design.lower.log" 2>&1 || { tail -n 20 "$work/$design.lower.log"; exit 4; }
done

mutant_job in/golden.v in/mutant.v "$top" "$clock" "$reset" "$reset_cycles" "$constants" \
  > "$work/job.yaml"

echo "$name: unit $top, proof in $work"
start=$SECONDS
status=0
mutant_check "$work" || status=$?
echo "$name: $(mutant_verdict "$work")"
echo "$name: exit $status after $((SECONDS - start)) s"

if [ "$status" -eq 1 ] && [ ! -s "$work/trace.vcd" ]; then
  echo "$name: not equivalent, but no trace was written" >&2
fi
exit "$status"
