# Gate-level simulation

The gate-level checks simulate netlists of `conduit_icg` in Icarus Verilog
(`iverilog -g2012`) with plain four-state values. Nothing in the netlist is
initialized or randomized, so every flop and every macro word starts unknown.
Two checks are run. The reset check shows that the block's control outputs
are known once reset has acted. The scan check traces every scan chain of the
placed or final netlist and shifts a pattern through all of them.

## Running the checks

The targets are in `tests/gate/gate.mk`, which the top Makefile includes.

| Target | What it runs |
|---|---|
| `make gate-reset` | Reset check on the synthesized netlist and on the netlist of `GATE_ODB` |
| `make gate-scan` | Chain trace and shift simulation on the netlist of `GATE_ODB` |
| `make gate-test` | Both checks on the real netlists and on broken copies of them |

| Variable | Default | Meaning |
|---|---|---|
| `GATE_ODB` | `6_final.odb` of the flow run | Database whose netlist is checked |
| `GATE_SYNTH_NETLIST` | `1_2_yosys.v` of the flow run | Synthesized netlist |
| `GATE_RECORD` | `scan_chains.txt` of the flow run | Stitch record that the traced chains must match, empty to skip |
| `GATE_SCAN_EXTRA` | 64 | Checked bits at each scan output beyond the longest chain |
| `GATE_TIMEOUT` | 900 | Seconds allowed for each compile and each simulation |

Until the final database exists, you can check the placed design:

```
make gate-reset gate-scan GATE_ODB=build/flow/lanes2/results/asap7/conduit_icg/base/3_place.odb
```

Every target fails if its database or netlist is missing. Results are written
under `build/gate/`, in one folder for each database name.

## Cell models

ASAP7 has no Verilog models of its standard cells, so `liberty_models.py`
writes them from the slow-corner Liberty files that the platform lists for LVT,
SLVT and RVT. Combinational outputs come from each pin's `function`, flops and
latches from their `ff` and `latch` groups, and clock gates from
`clock_gating_integrated_cell`, whose statetable is checked against the model.
A flop whose clock goes from or to an unknown value keeps its state only when
the new state would equal it, and becomes unknown otherwise.

`cell_models.py` collects the models that one netlist needs. Two hand-written
models take precedence over the generated ones:

| Cell | Model |
|---|---|
| `ICGx2_ASAP7_75t_L` | `tests/unit/state_filter/ICGx2_ASAP7_75t_L.sv` |
| `fakeregfile_128x64` | `rtl/macro_models/fakeregfile_128x64.sv` |

Cells with no signal pin in any Liberty file (tap, filler and decap cells) are
given empty modules, which drops them from the simulation. Any other cell
without a model stops the check.

## Reset check

Both clocks start unknown and then run at their functional periods (1.25 ns
and 10 ns). Both resets are asserted from time zero for 10 `clk_reg` cycles and
then released, and the run continues for 24 `clk_reg` cycles. The check starts
after 6 `clk_reg` cycles, when each reset synchronizer has passed the reset.
From then on, the outputs below are sampled on every falling edge of either
clock and must be 0 or 1.

| Output | Checked |
|---|---|
| `desc_ready`, `axi_arvalid`, `axi_rready`, `cmd_valid`, `reg_ack` | Yes |
| `axi_araddr`, `axi_arlen` | No, qualified by `axi_arvalid` |
| `cmd_data` | No, qualified by `cmd_valid` |
| `reg_rdata` | No, qualified by `reg_ack` |
| `scan_out` | No, driven by the last flop of each chain |

The read and write enables of every macro must be known as well, because the
macro model takes an unknown enable as inactive and would hide it. The inputs
are held idle: `scan_en`, `scan_in`, the valid and request inputs and all data
are 0, and `axi_arready` and `cmd_ready` are 1. The script fails if the RTL
gains a port that its tables do not place.

## Scan check

`scan_chains.py` follows each chain from `scan_in[n]` through buffers,
inverters and the scan input of each scan flop to `scan_out[n]`. It counts the
inversions on the way (every SDFH flop inverts, because it has only QN) and
finds the clock and edge of each chain through the clock tree and clock gates.
It fails if a chain stops, forks, reaches a flop twice, ends at another scan
output or mixes clocks, or if any scan flop is on no chain.

The shift testbench then holds `scan_en` high and runs both clocks at the
shift period of 10 ns. A pseudo-random sequence is driven into every chain
until the longest chain has filled and `GATE_SCAN_EXTRA` more bits have come
out. Every bit at every `scan_out` after its chain has filled is compared with
the bit driven a chain length earlier, inverted where the chain inverts.

## Tests of the checks

`make gate-test` runs `gate_test.sh`, which writes broken copies of the real
netlists with `break_netlist.py` and expects each check to fail on them:

| Copy | Expected result |
|---|---|
| Synthesized netlist as written | Reset check passes |
| Data input of the core reset synchronizer floating | Reset check fails |
| Driver of `reg_ack` cut | Reset check fails |
| Netlist of `GATE_ODB` as written | Chain trace and shift simulation pass |
| One scan flop of chain 2 bypassed | Chain trace and shift simulation fail |
