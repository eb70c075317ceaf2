# FRER unit

The frame replication and elimination unit (IEEE 802.1CB) of a 24-port
industrial redundancy switch, as one hardened block `frer` in IHP SG13G2. For
every tagged frame a port parser hands the unit a 32-bit descriptor on one of
15 lanes. The unit runs vector recovery for 1024 streams in four banks of
three two-port SRAMs, and returns a pass or discard verdict with its reason on
the same lane, in order, seven cycles later. A sequence generator numbers 256
originated streams, and software reaches counters, configuration and stream
state over AXI4-Lite. The block is handed over as two databases: the A
stepping at 156.25 MHz, which is the base, and the B stepping at 162.5 MHz,
which is the base after a timing ECO. Both are signed off as release 1.1
(commit 1953427), which lowers the workload power by 8% against release 1.0;
releases 1.0 (commit c101f2e) and 1.0.1 (commit ebba067) stay buildable from
their own checkouts.

![B stepping layout](runs/layout.png)

The B stepping's layout of release 1.1, made in the working build at commit
75e5669, whose DEFs the release commit rebuilds unchanged: 2979 x 2128 um of
core, lanes in the west, the four bank columns on the north and south edges,
the 250 um keep-out in the middle band, the sequence generator's macro in the
north-west corner. The 96 cells that
the two ECO rounds resized are marked with 40 um squares. The picture is made
by `make picture-eco` and scaled to 800 pixels; the base alone is in
`runs/layout_base.png`.

## Targets and results

Release 1.1 is commit 1953427. Both levels gave SIGNOFF PASS with
`--release` in `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of that commit (2 h 44 min; `runs/release-1.1.rst`), and every figure below
is from those two release runs unless the source says otherwise. The same
figures had been recorded first by record runs in the working build at
commit 75e5669, and came out equal.

| Target | Required | A stepping, base, 6.4 ns | B stepping, ECO, 6.154 ns | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | `signoff run --release`, clean checkout |
| Power, workload, typical | 5% below release 1.0: at most 165.7 and 172.3 mW | 160.30 mW (release 1.0: 174.41) | 166.69 mW (release 1.0.1: 181.35) | sign-off power |
| Setup, `func` and `shift`, slow corner, 5% OCV, 190 ps | slack >= 0 | +0.127 ns | +0.086 ns | sign-off slack |
| Hold, every mode, fast corner, 50 ps | slack >= 0 | +0.127 ns | +0.127 ns | sign-off slack |
| Throughput and latency | as release 1.0 | 3966 updates per kcycle (random 3883), 7 cycles | the same | sign-off bench |
| Electrical (slew, capacitance, fanout, port buffers) | clean | clean | clean | sign-off electrical |
| Clock checks | clean | clean: latency 2.137 ns, skew 0.398 ns, clock slew 119.7 ps at typical (release 1.0.1: 2.201 ns, 0.247 ns, 71.0 ps) | clean: the same | sign-off clocks |
| Static IR drop | <= 2% | 0.081% (0.976 mV) | 0.085% (1.014 mV) | sign-off ir |
| DRC, LVS, antenna, routing | clean | clean; the stricter antenna deck: no marker | clean; the stricter antenna deck: no marker | sign-off, `make antenna-strict-all` |
| Logic (equiv, rtl, gatesim, frozen) | pass | pass | pass, frozen against the base | sign-off |
| Mutants, coverage | 85% and 70%; 90% | 28 of 30 and 18 of 20; 100% of lines, 97.2% of branches | the same | sign-off mutants, coverage |
| Instances changed by the ECO | <= 3% of the base's | | 96 of 144,967 (0.066%) in two rounds, fill left out on both sides | `make eco-count`, `runs/eco.rst` |
| Size | about 95,000 instances (190,000 ceiling) | 94,145 logic cells, 104,741 synthesized, 144,967 placed | the same, 96 cells resized | sign-off size, `make eco-count` |
| Cell area (no fill) | none | 2,856,292 um2 (release 1.0: 2,865,553) | 2,856,519 um2 | sign-off placement |
| Die area | <= 6,460,000 um2 | 6,450,395 um2 (2999.04 x 2150.82 um) | the same | sign-off placement |
| Wire length | none | 11.087 m | 11.087 m | sign-off routing |
| SRAM clock tap ahead of the registers | about 1 ns at slow | 0.955 ns slow, 0.396 ns fast | the same tree | `make clock-groups` |
| Flow's timing against sign-off | within 25 ps | under 1 ps at slow (+0.127 ns both) | +0.086 ns both at slow | `make final-timing`, `make eco` |

Power by share, from sign-off's instance tables grouped by
`scripts/power_groups.py` (`runs/power-1.0.1.rst`, `runs/power-1.1.rst`; the
1.0 column is release 1.0.1's run of the same base, and its B stepping is
ECO round 2 of release 1.0.1):

| Share (mW) | Base 1.0 | Base 1.1 | B stepping 1.0.1 | B stepping 1.1 |
|---|---|---|---|---|
| SRAM macros | 76.10 | 76.10 | 79.13 | 79.13 |
| Registers | 54.33 | 44.35 | 56.49 | 46.12 |
| Clock tree buffers | 24.90 | 20.15 | 25.90 | 20.96 |
| Repair buffers | 9.97 | 10.21 | 10.37 | 10.62 |
| Other logic | 6.37 | 6.51 | 6.62 | 6.77 |
| Clock gates | 2.50 | 2.72 | 2.60 | 2.83 |
| Port buffers | 0.23 | 0.26 | 0.24 | 0.27 |
| Total | 174.41 | 160.30 (-8.1%) | 181.35 | 166.69 (-8.1%) |

Release 1.0 against release 1.1 (`runs/clock-tree.rst`, `runs/eco.rst`):

| Figure | Base 1.0 | Base 1.1 | B stepping 1.0 (round 1) | B stepping 1.1 |
|---|---|---|---|---|
| Cell area, no fill | 2,865,553 um2 | 2,856,292 um2 | 2,865,554 um2 | 2,856,519 um2 |
| Instances, no fill | 144,111 | 144,967 | 144,111 (4 resized) | 144,967 (96 resized) |
| Clock cells, register tree and macro branch | 5,622 | 6,042 | the base's | the base's |
| Clock tree levels | 10 to 14 | 8 to 10 | the base's | the base's |
| Clock tree power | 24.90 mW | 20.15 mW | | 20.96 mW |
| Register clock arrival at slow, mean; macro lead | 2.089 ns; 0.998 ns | 2.043 ns; 0.955 ns | the base's | the base's |
| Setup / hold slack | +0.156 / +0.115 ns | +0.127 / +0.127 ns | +0.053 / +0.115 ns | +0.086 / +0.127 ns |

ECO rounds to 162.5 MHz on the base of release 1.1 (`runs/eco.rst`, which
also holds the rounds of releases 1.0 and 1.0.1):

| Round | Change | Setup WNS, slow, `func`, flow's timing | Hold WNS, fast | Changed in round / total | Share |
|---|---|---|---|---|---|
| base | none, at 6.154 ns | -0.119 ns (8 ends) | +0.127 ns | | |
| 1 | 22 cells resized | +0.050 ns | +0.127 ns | 22 / 22 | 0.015% |
| 2 | 77 cells resized, repaired with every wire capacitance raised by 6% at slow, a margin for metal fill | +0.086 ns | +0.127 ns | 77 / 96 | 0.066% |

Outside the release runs, on release 1.1's layouts (the same DEFs): the
kit's extra DRC rules passed on the base (862 rules, no marker, 1 h 38 min,
working build of 75e5669) and on the B stepping (no marker, 1 h 33 min,
clean checkout of 6b1082c built by `.ci/run`; `runs/drc-full.rst`); setup
slack at slow reaches zero with every wire's capacitance raised by 5.04% on
the base and 4.10% on the B stepping, and the kit's metal fill drawn as
grounded metal (+1.637% of wire capacitance) leaves +0.090 and +0.063 ns
(`runs/fill.rst`; the fill copies of 6b1082c gave the same). Copies of
both levels filled with the kit's metal fill fail the density rules on
Metal1 to Metal5, as release 1.0.1's did (same checkout, `runs/fill.rst`).
The integration notes (`doc/integration.rst`) give release 1.1's figures.

## Status

Release 1.1 is commit 1953427 and is the release that stands: both levels
gave SIGNOFF PASS with `--release` in a clean checkout of it, after record
runs of their own (`runs/release-1.1.rst`). Its first attempt, commit
6c89383, failed sign-off's electrical check on the base and is not a
release (same file). Release 1.0.1 was commit ebba067
(`runs/release-1.0.1.rst`) and release 1.0 commit c101f2e; both stay
buildable from their own checkouts.

Release 1.1 against release 1.0.1:

* Clock gates on the registers that hold in most cycles of the workload:
  the fields of each stage of the bank and sequence generator pipelines, and
  the CSR block's counters, configuration and other rarely loaded registers
  (49 gates before 3,568 registers). The specification and the
  microarchitecture say so (section "Clock gating"), and the netlist freeze
  is declared again (`runs/freeze.rst`). The locked testbench passes
  unchanged.
* The clock tree aims at 0.18 ns of slew at the slow corner: 10 levels in
  place of up to 17 on the gated RTL, 3.5 mW less (`runs/clock-tree.rst`).
* Repair buffers: their cause (the timing-driven placer's first repair, on
  a heaped placement, puts in 97% of the `rebuffer` cells) and three
  attempts are in `runs/repair-buffers.rst`; none is kept, so the count
  stays at 42,211.
* The ECO's setup repairs change the cells of failing paths alone.
* `scripts/power_groups.py` (`make power-groups`) groups sign-off's power by
  kind and unit.

Closed:

* The specification (`doc/`), the reference model and the protocol models
  (`model/`), the RTL at full size with `LANES = 15` (`rtl/`, frozen again at
  commit c14e725), the testbench (`tb/`, locked since release 1.0),
  constraints by mode (`constraints/`), and the flow from synthesis to GDS
  (`flow/`, `tools/`).
* Release 1.1's layouts: SIGNOFF PASS at both levels from a clean checkout,
  the stricter antenna deck on both GDS, the kit's extra DRC rules on both
  levels, fill margins of both steppings, the hand-off views and the
  integration notes (`runs/release-1.1.rst`, `doc/integration.rst`).
* Release 1.0.1's layouts: SIGNOFF PASS at both levels, the kit's extra DRC
  rules, the stricter antenna deck (`runs/release-1.0.1.rst`).
* The timing of the base agrees with sign-off to a picosecond
  (`runs/correlation.rst`); the repair on the global routes holds slews to
  0.6 ns, which mended the crossbar's slow wires (`runs/eco.rst`).

Open:

* Repair buffers: the count is not lower than release 1.0's (42,211 against
  41,861); the one setting that lowered it was dropped for the port buffer
  (`runs/repair-buffers.rst`).
* Metal density: copies of both steppings of releases 1.0.1 and 1.1 filled
  by the kit's metal fill fail sign-off's density rules on Metal1 to Metal5
  (release 1.1: 19.5 to 31.3% of the die against a 35% minimum; 24 to 34 of
  the 800 um windows under 25% on Metal2 to Metal5). The block must raise its
  own metal density (supply stripes on Metal2 to Metal5, or its own fill
  between its wires), which needs a new base and ECO round
  (`runs/fill.rst`).
* Release 1.1's B stepping keeps less margin for metal fill than release
  1.0.1's: setup slack reaches zero at +4.10% of wire capacitance (8.02%
  before), though its second ECO round repaired with +6%; the kit's fill
  adds 1.637% (`runs/fill.rst`). On the end that fails first, about 0.1 ns
  of what the repair counted was lost when the router took a resized cell's
  input net on a 34% longer detour; the ECO's repair reads a net's old wires
  before it is routed again.
* The kit's Activ and GatPoly fill step was not run to its end (20.5 GB
  after 7 minutes, stopped for memory).
* The pipeline Murphi model bounds its traffic to stay under five minutes
  (`doc/models.rst`).
* Surviving mutants of the locked testbench: the release runs leave
  four (28 of 30 and 18 of 20 caught, above the bars): a seqgen register and
  a sweep count that are never reset, a slot write of lane 13 and a CSR reset
  value, the kinds that `doc/verification.rst` (section "Mutants") shows
  change no output.

## Build and test

The test command is `make ci` (`scripts/ci.sh`). It runs the function part of
the sign-off (lock, design, bench, mutants, coverage), the tests of the
reference model, the flow at full size through detailed routing and the GDS
with the floorplan check and its failing case, the early sign-off on the
placed layout and the slack gate, the ECO round with the checks of macro
places, special wiring and changed instances and their failing cases, the
clock-group check, the scan shift and four-state checks on both netlists,
sign-off's equivalence and RTL proofs for both levels (and the frozen check of
the ECO level), the hand-off views of both databases, and the failing cases
of the fill scripts and of the power grouping. CI's run of `.ci/run` on a
clean checkout of commit 884ceb8, with all twelve steps above (both ECO
rounds among them), passed in 3221 s (54 minutes); a run of `.ci/run` on a
clean checkout of commit 6b1082c on the same machine passed all twelve in
40 minutes.

`make signoff` rebuilds both databases from committed files, runs the
stricter antenna check of both GDS beside the hand-off views and the
project's own checks (scan shift, four-state reset, clock groups; macro
places, special wiring and changed instances run with the ECO), and then the
whole sign-off of both levels, one after the other. In the clean checkout of
release 1.1 it took 2 h 44 min: the rebuild of both databases and their
views 22 minutes, the antenna check 41 and 45 minutes a GDS, and each release
run about 28 minutes. A whole sign-off run reaches about 40 GB by itself (its
own process alone 21 to 23 GB), so it needs the
machine's 48 GB to itself: beside other runs it was stopped by the kernel
for memory three times. With `SIGNOFF_ARGS=--release` it gives the release
runs, which compare the figures with `runs/signoff.csv`; a changed layout is
recorded first by runs with `--record`. `make model`
runs the protocol models (outside CI, needs the `rumur` package).

Outside `make signoff`, each on the layouts as they stand: `make drc-full`
and `make drc-full-eco` (the kit's extra DRC rules, about 1 h 45 min and
25 GB each, one at a time), `make fill-extract`, `fill-kit`,
`fill-sensitivity`, `fill-parasitics`, `fill-gds` and `fill-drc` with
`FILL_LEVEL=final` or `FILL_LEVEL=eco/round2` (`runs/fill.rst`).

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout and simulation tools that `tools/README.rst` lists with
their versions and steps, OpenROAD for the extraction, the final timing and
the pictures, KLayout for the GDS merge, the antenna check and the kit's fill script, Verilator, and
Python 3 with pytest and `bc` (`.ci/run` installs them).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, models, verification, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit benches of the RTL, test cases and failing inputs of the project's checks |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage, and the ECO round |
| `tools/` | tool command lines, hooks, the synthesis script, tool versions |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configuration of both levels and the locked limits |
| `runs/` | the table of runs, run records, recorded sign-off figures, pictures |
