#!/bin/bash
set -euo pipefail

if [ -z "${ODB:-}" ]; then
  echo "FAIL ODB is not set"
  exit 1
fi
: "${PDK_ROOT:=/opt/pdk}"
work=${SCAN_SHIFT_DIR:-build/scan_shift}
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# chain lengths
# A chain delays each bit by its count of rising-edge flops, as check_chains
# traces it on the same database. CHAIN_LENGTHS (twelve counts from chain 0
# on) replaces the trace when a damaged copy is simulated against the intact
# chains.
if [ -z "${CHAIN_LENGTHS:-}" ]; then
  if ! ODB=$ODB openroad -no_init -exit scripts/check_chains.tcl > "$work/check_chains.log" 2>&1; then
    grep "^FAIL" "$work/check_chains.log" | head -20
    echo "FAIL chains of $ODB do not trace, so their lengths are unknown"
    exit 1
  fi
  CHAIN_LENGTHS=$(sed -n 's/^chain *[0-9]*:.* \([0-9]*\) shift cycles.*/\1/p' "$work/check_chains.log" | tr '\n' ' ')
fi
echo "$CHAIN_LENGTHS" > "$work/lengths.txt"
read -r -a lengths <<< "$CHAIN_LENGTHS"
if [ "${#lengths[@]}" -ne 12 ]; then
  echo "FAIL expected 12 chain lengths, got '${CHAIN_LENGTHS}'"
  exit 1
fi
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length${chain}=${lengths[$chain]}")
done

# netlist
# Bond pads have no simulation model and carry no logic.
cat > "$work/write_netlist.tcl" <<TCL
read_db $ODB
write_verilog -remove_cells {bondpad_70x70} $work/netlist.v
TCL
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
  tail -5 "$work/write_netlist.log"
  echo "FAIL netlist of $ODB could not be written"
  exit 1
}

# cell models
# Every flop and latch output gets 0.1 ns in a run-time copy of the kit's
# models. With zero delay, Icarus lets a flop's new Q reach the next flop
# before a clock that passes through more buffers, and bits are lost.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
if [ "$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")" -eq 0 ]; then
  echo "FAIL the kit's flop models no longer match the Q delay edit"
  exit 1
fi
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for sram in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$work/netlist.v" | sort -u); do
  srams+=("$kit/sg13g2_sram/verilog/$sram.v")
done

# simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/netlist.v" "$work/sg13g2_stdcell_q_delay.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "${srams[@]}" tests/scan/scan_shift_tb.v > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "FAIL the netlist does not compile"
  exit 1
}
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1 || true
grep -E "^(chain|PASS|FAIL)" "$work/simulation.log" || tail -5 "$work/simulation.log"
if [ "$(grep -c '^chain .*bits checked' "$work/simulation.log")" -ne 12 ] \
   || ! grep -q "^PASS scan shift" "$work/simulation.log"; then
  echo "FAIL scan shift simulation of $ODB"
  exit 1
fi
