# FRER unit

The frame replication and elimination unit (IEEE 802.1CB) of a 24-port
industrial redundancy switch, as one hardened block `frer` in IHP SG13G2. For
every tagged frame a port parser hands the unit a 32-bit descriptor on one of
15 lanes. The unit runs vector recovery for 1024 streams in four banks of
three two-port SRAMs, and returns a pass or discard verdict with its reason on
the same lane, in order, seven cycles later. A sequence generator numbers 256
originated streams, and software reaches counters, configuration and stream
state over AXI4-Lite. The block is signed off at 156.25 MHz; the timing ECO
to 162.5 MHz is not started.

![Final layout](runs/layout.png)

The final layout, 2979 x 2128 um of core: lanes in the west, the four bank
columns on the north and south edges, the 250 um keep-out in the middle band,
the sequence generator's macro in the north-west corner. The picture is made
by `make picture-final` and scaled to 800 pixels.

## Targets and results

Figures are from the sign-off run recorded in `runs/signoff.csv` (commit
4590d04, SIGNOFF PASS) unless the source says otherwise. `make signoff` at
commit 2e2dc23 rebuilt the layout and gave SIGNOFF PASS with the same figures
(30 checks passed, the record check among them; `runs/signoff-2e2dc23.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, `func` and `shift`, slow corner, 6.4 ns, 5% OCV, 190 ps | slack >= 0 | +0.051 ns | sign-off slack |
| Hold, every mode, fast corner, 50 ps | slack >= 0 | +0.104 ns | sign-off slack |
| 162.5 MHz after the timing ECO, within 3% of instances | slack >= 0 | not started | |
| Port budgets (40.625%, 50.375% of the clock) | as the locked limits | met | sign-off sdc, slack |
| Verdict latency, uncontended | <= 9 cycles | 7 cycles | testbench `latency` |
| Throughput, bank-balanced, backlogged | >= 3960 per 1000 cycles | 3966 | testbench `workload` |
| Throughput, uniformly random handles | none | 3883 | testbench `random` |
| Size | about 95,000 instances | 94,008 logic cells, 104,612 with buffers and ties | sign-off size |
| Cell area (no fill) | 1.7 mm2, estimate | 2.824 mm2 | sign-off placement |
| Macro area | 13 macros | 1.213 mm2 | specification |
| Outline | 1.4:1, 60% at the start | 2979.36 x 2128.14 um core, 60% after the scan swap | floorplan |
| SRAM clock tap ahead of the registers | about 1 ns at slow | 0.998 ns slow, 0.420 ns fast | `make clock-groups` |
| Static IR drop | <= 2% per rail | 0.06% (0.76 mV) | sign-off ir |
| Power, workload | none | 173.7 mW | sign-off power |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| Mutants caught | 85% and 70% | 28 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 98.4% branches | sign-off coverage |

The DRC ran without the kit's extra rules (`[decks] extra_rules = false`,
which sign-off allows above 10,000 cells) and without the density rules, as no
metal fill is drawn yet.

## Status

Closed: the specification (`doc/`), the reference model and the two protocol
models (`model/`), the RTL at full size with `LANES = 15` (`rtl/`), the
self-checking testbench (`tb/`), constraints by mode (`constraints/`), the
flow from synthesis to GDS (`flow/`, `tools/`), and the sign-off of the base
design at 156.25 MHz. The RTL is frozen at commit 4590d04: 94,008 logic cells
(104,612 with buffers and ties), 2.82 mm2 of cells after layout, 1.213 mm2 of
macros, a core of 2979.36 x 2128.14 um in a die of 2999.52 x 2150.82 um
(6.45 mm2). Later RTL changes need a reason from a report, a review or a
failing test.

Open:

* The timing ECO to 162.5 MHz. The placed design met 6.154 ns with ideal
  clocks (+0.048 ns), and the signed-off layout has +0.051 ns at 6.4 ns, so
  the ECO must find about 0.25 ns on the crossbar's lane select and the SRAM
  reads.
* `signoff/pending` lists one item of the project's own: the locked planned
  cell count (190,000) is twice the requirements' 95,000 instances.
* Global routing leaves 16 gcells over their adjusted capacity with free
  tracks, which the router accepts; the detailed route is clean.
* The DRC ran without the kit's extra and density rules, and the stricter
  antenna check of the sign-off notes (a copy of the kit's antenna deck) was not run.

## Build and test

The test command is `make ci`. It runs the function part of the sign-off
(lock, design, bench, mutants, coverage), the tests of the reference model,
the flow at full size through detailed routing and the GDS with the floorplan
check and its failing case, the early sign-off on the placed layout and the
slack gate, the clock-group check, the equivalence, scan shift and
four-state checks on the final netlist with their failing cases, and the
hand-off views. It takes about 15 minutes on 15 cores. `make views` writes
the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC per mode,
GDS) of the final layout into `build/frer/views/`.
`make signoff` rebuilds the layout and runs the whole sign-off (about 27
minutes and 30 GB) and the project's own checks. `make model` runs the
protocol models (outside CI, needs the `rumur` package).

The project needs the `signoff` command, which is the sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and steps, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and Python 3 with pytest (`.ci/run` installs it).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, models, verification, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit benches of the RTL, test cases, benches of the netlist checks |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage |
| `tools/` | tool command lines, the synthesis script, tool versions |
| `scripts/` | the floorplan, scan shift and four-state checks, and the CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs, run records, recorded sign-off figures, pictures |
