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
which is the base after a timing ECO. Both are signed off as release 1.2
(commit d44c26d), which delivers them with the block's own metal fill,
within the kit's density rules, and closes the B stepping's timing with
that fill counted by a third ECO round. Release 1.1 (commit 1953427)
lowered the workload power by 8% against release 1.0; releases 1.0 (commit
c101f2e), 1.0.1 (commit ebba067) and 1.1 stay buildable from their own
checkouts.

![B stepping layout](runs/layout.png)

The B stepping's layout as built for release 1.2 in the working build at
commit 78e50eb (the same DEF as release 1.2's clean checkout): 2979 x 2128 um
of core, lanes in the west, the four bank columns on the north and south
edges, the 250 um keep-out in the middle band, the sequence generator's macro
in the north-west corner. The 112 cells that the three ECO rounds resized are
marked with 40 um squares. The picture is made from the DEF by `make
picture-eco` and scaled to 800 pixels, so it shows no fill; the base alone is
in `runs/layout_base.png`.

![Metal3 and its fill](runs/fill_zoom.png)

60 x 40 um of the base's Metal3 (blue) and the block's own Metal3 fill
(orange) over logic at (1200, 600) um, from the filled GDS of the working
build at commit 78e50eb, by `make fill-picture`: shapes 1 to 5 um long along
the layer's direction, fitted into the gaps that keep 0.42 um from the wires.

## Targets and results

### Release 1.2, the release that stands

Release 1.2 is commit d44c26d. It keeps release 1.1's base (the same DEF),
delivers both steppings with the block's own metal fill
(`scripts/metal_fill.py`, a stage after each level's GDS), and adds a third
ECO round that closes the B stepping's setup with its fill counted. Both
levels gave SIGNOFF PASS with `--release` on their filled GDS, with the
density rules, in one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of d44c26d (2 h 7 min; `runs/release-1.2.rst`), and every figure
of those runs came out as the table gives it. The figures were recorded
first in the working build at commit 78e50eb (fill, ECO round 3, timing
with the fill, sign-off's record runs of the B stepping) and the base's
again, after the release runs, by a record run in the working build at
commit 520b406 (`--only
slack,placement,size,exceptions,power,routing,electrical,clocks --record`:
8 checks passed, and the 12 figures it wrote left `runs/signoff.csv`
unchanged, release 1.1's record of the same DEF).

| Target | Required | A stepping, base, 6.4 ns | B stepping, ECO round 3, 6.154 ns | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with `--release` on the filled GDS | SIGNOFF PASS, 30 passed (drc with the density rules 1847 s, lvs 1548 s) | SIGNOFF PASS, 31 passed (drc with the density rules 1886 s, lvs 1597 s, frozen against the base) | `make signoff SIGNOFF_ARGS=--release`, clean checkout of d44c26d, `runs/release-1.2.rst` |
| Density rules (global and 800 um windows) with the fill | no marker | PASS, no marker (see the density table below) | PASS, no marker | sign-off drc with `density = true`, release runs |
| The kit's extra rules with the fill (Fil.a1, .b, .d), with the density rules | no marker | PASS, no marker in any part (862 rules and density, 5052 s, 1 h 24 min); the first fill had 581 markers of M2Fil.b to M5Fil.b (filler 0.21 to 0.41 um apart), mended by dropping 1,044 shapes | PASS, no marker in any part (5058 s, 1 h 24 min) | `make drc-full`, `make drc-full-eco`, working build of d44c26d; `runs/drc-full.rst`, `runs/fill.rst` |
| Setup at slow, own fill as grounded metal | slack >= 0 | +0.052 ns (no fill: +0.127) | +0.050 ns (no fill: +0.086) | `make fill-timing-check`, in the clean checkout's `make signoff` |
| Hold at fast, own fill as grounded metal | slack >= 0 | +0.122 ns (no fill: +0.127) | +0.122 ns (no fill: +0.127) | `make fill-timing-check`, in the clean checkout's `make signoff` |
| Margin beyond the fill | none | +1.97% of wire capacitance | +2.43% | `scripts/fill_sensitivity.py` on the fill copies |
| Power, workload, typical | at most 165.7 and 172.3 mW | 160.30 mW; 162.66 mW with the fill as grounded metal, a figure only | 166.69 mW; 169.14 mW with the fill as grounded metal, a figure only | sign-off power, release runs; `--only power` on the fill copies |
| Setup / hold at sign-off (its extraction leaves fill out), `func` and `shift` | slack >= 0 | +0.127 / +0.127 ns | +0.086 / +0.127 ns | sign-off slack, release runs |
| Electrical, routing, clocks | clean | clean; mean clock arrival at the port registers 2.129 ns at slow (csr_clk 2.137 ns), port skew 0.200 ns, clock slew 119.7 ps at typical | clean; the same tree | sign-off electrical, routing, clocks, release runs |
| Throughput and latency | as release 1.0 | 3966 updates per kcycle (random 3883), 7 cycles | the same | sign-off bench |
| Static IR drop | <= 2% | 0.081% (0.976 mV) | 0.085% (1.015 mV) | sign-off ir |
| LVS, antenna, the stricter antenna deck | clean | clean | clean | sign-off lvs and antenna; `make antenna-strict` and `antenna-strict-eco` in `make signoff` (GDS without fill, which is floating and joins no gate) |
| Logic (equiv, rtl, gatesim, frozen), mutants, coverage | pass; 85% and 70%; 90% | pass; 28 of 30 and 18 of 20; 100% of lines, 97.2% of branches | pass, frozen against the base; the same | sign-off |
| Cell area, wire length, die | die <= 6,460,000 um2 | 2,856,292 um2; 11.087 m; 6,450,395 um2 | 2,856,580 um2; 11.087 m; the same die | sign-off placement, routing |
| Instances changed by the ECO | <= 3% of the base's | | 112 of 144,967 (0.077%) in three rounds | `make eco-count`, `runs/eco.rst` |

Density by layer, before and after the block's own fill. Own metal, fill,
total and the worst 800 um window are the fill stage's report on the base
(`build/frer/final/fill/density.rpt`, the same in the clean checkout of
d44c26d); the B stepping's agree within 0.01 point on every layer. The
density deck of both release runs gave the totals to 0.01 point (Metal1
45.92%) and no window marker. Before: release 1.1's base filled by the
kit's metal fill, density deck on the copy (`runs/fill.rst`).

| Layer | Rule: global, window | Before (1.1, the kit's fill) | Own metal | Own fill | Total | Worst 800 um window |
|---|---|---|---|---|---|---|
| Metal1 | 35 to 60%, 25 to 75% | 31.31% | 29.44% | 16.47% | 45.91% | 41.58% |
| Metal2 | 35 to 60%, 25 to 75% | 19.53% | 15.12% | 21.59% | 36.72% | 28.51% |
| Metal3 | 35 to 60%, 25 to 75% | 23.18% | 20.59% | 16.39% | 36.99% | 27.72% |
| Metal4 | 35 to 60%, 25 to 75% | 21.91% | 17.34% | 23.94% | 41.28% | 29.85% |
| Metal5 | 35 to 60%, 25 to 75% | 21.07% | 16.71% | 31.53% | 48.24% | 33.31% |
| TopMetal1 | 25 to 70% | 32.51% | 13.13% | 36.69% | 49.82% | 49.29% |
| TopMetal2 | 25 to 70% | 47.58% | 0.00% | 34.11% | 34.11% | 33.68% |
| Activ | 35 to 55% | 35.44% | 35.44% | none | 35.44% | |
| GatPoly | at least 15% | 21.49% | 21.49% | none | 21.49% (B 21.50%) | |

The worst window of Metal2 to Metal5 holds the keep-out, which carries
neither metal nor fill on those layers (`doc/integration.rst`).

### Release 1.1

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
The integration notes (`doc/integration.rst`) give release 1.1's figures
beside release 1.2's.

## Status

Release 1.2 is commit d44c26d and is the release that stands. One `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of it rebuilt both
layouts unchanged, filled them, timed both with their fill, passed the
stricter antenna check and the project's own checks, and gave SIGNOFF PASS
with `--release` at both levels on their filled GDS with the density rules
(30 and 31 checks passed; 2 h 7 min, exit 0; `runs/release-1.2.rst`).
`make drc-full` and `make drc-full-eco` (the kit's extra rules, which hold
the filler rules Fil.a1, .b and .d, with the density rules) passed on both
filled GDS without a marker (`runs/drc-full.rst`). The first clean checkout,
of commit 07942f8, did not end in one piece: the kernel stopped its ECO
level's release run for memory, which then passed alone with a 16 GB swap
file added to the machine (same file). The release's `make signoff` ran
with that swap file in place and used up to 0.9 GB of it.

Release 1.2 against release 1.1:

* The block's own metal fill on Metal1 to Metal5, TopMetal1 and TopMetal2,
  drawn by `scripts/metal_fill.py` after each level's GDS, fitted into the
  gaps of each layer's wiring by the kit's filler rules; nothing in the
  keep-out on Metal1 to Metal5, over the SRAMs on Metal1 to Metal4 or in the
  channels of the chip's TopMetal2 supply straps; the kit's no-fill marker
  over what the block fills. Metal1 to Metal5 reach 36.7 to 48.2% of the die
  (at least 27.72% in every 800 um window), where the kit's fill had left
  19.5 to 31.3%.
* Sign-off reads the filled GDS of both levels with the density rules
  (`[decks] density = true`), and so does `make drc-full`.
* Each level is timed with its own fill drawn as grounded metal (`make
  fill-timing-check`, in `make signoff` and CI, with its failing cases).
* ECO round 3 repairs the B stepping on round 2's extraction with its fill
  (16 cells resized): setup with the fill from -0.063 to +0.050 ns.
* The integration notes say what the chip keeps over the filled block
  (`doc/integration.rst`, section "Antennas and fill").

Release 1.1 is commit 1953427: both levels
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
* Release 1.2's layouts: the block's own metal fill at both levels within
  the kit's density rules, SIGNOFF PASS at both levels with `--release` on
  the filled GDS in one `make signoff` from a clean checkout, the kit's
  extra rules and density rules with no marker on both filled GDS, setup
  and hold met at both levels with the fill as grounded metal, the
  integration notes on the filled block (`runs/release-1.2.rst`,
  `runs/drc-full.rst`, `runs/fill.rst`, `doc/integration.rst`).
* Release 1.1's layouts: SIGNOFF PASS at both levels from a clean checkout,
  the stricter antenna deck on both GDS, the kit's extra DRC rules on both
  levels, fill margins of both steppings, the hand-off views and the
  integration notes (`runs/release-1.1.rst`, `doc/integration.rst`).
* Release 1.0.1's layouts: SIGNOFF PASS at both levels, the kit's extra DRC
  rules, the stricter antenna deck (`runs/release-1.0.1.rst`).
* The four-state reset check on the RTL and on release 1.2's two netlists,
  every one of the 15 lanes compared: no control output unknown in the 400
  cycles after reset, and its failing cases rejected (commit 9c7d903,
  `runs/reset-x.rst`). The release runs of 1.0.1, 1.1 and 1.2 ran it on the
  RTL alone, with 12 of the 15 lanes compared.
* The timing of the base agrees with sign-off to a picosecond
  (`runs/correlation.rst`); the repair on the global routes holds slews to
  0.6 ns, which mended the crossbar's slow wires (`runs/eco.rst`).

Open:

* Repair buffers: the count is not lower than release 1.0's (42,211 against
  41,861); the one setting that lowered it was dropped for the port buffer
  (`runs/repair-buffers.rst`).
* `make signoff` needs more than the machine's 48 GB at its peak: the
  release's run reached 47.9 GB in use and 0.9 GB of swap in the ECO
  level's sign-off run, and without swap the kernel stopped that run at
  release 1.2's first attempt (`runs/release-1.2.rst`). The filled GDS adds
  the density rules and 1.3 million shapes to drc and lvs. A machine that
  runs it needs swap or more memory; nothing else may run beside its
  sign-off runs.
* Metal density of releases 1.0.1 and 1.1: their layouts, filled by the
  kit's metal fill, fail sign-off's density rules on Metal1 to Metal5
  (`runs/fill.rst`); release 1.2 delivers the block with its own fill,
  which passes them, and is the layout to take.
* The margin left beyond the block's own fill, drawn as grounded metal, is
  about 2% of wire capacitance (+1.97% on the base, +2.43% on the B
  stepping). The grounded fill is taken as the bound of the floating fill,
  which was not extracted.
* Activ stands at 35.44% of the die against the 35% minimum, with no Activ
  fill; the kit's Activ and GatPoly fill step was not run to its end (20.5
  GB after 7 minutes, stopped for memory), and the block draws none.
* The four-state reset check sends no traffic, so a missing reset that
  shows only under traffic passes it: the last lane's reorder head without
  reset passed on the base's netlist (`runs/reset-x.rst`).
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
clock-group check, the scan shift check on both netlists and the
four-state reset check on the RTL and both netlists (`runs/reset-x.rst`),
sign-off's equivalence and RTL proofs for both levels (and the frozen check of
the ECO level), the hand-off views of both databases, the failing cases
of the fill scripts and of the power grouping, and the block's own metal
fill of both levels with their timing with that fill and its failing cases
(thirteen steps). CI's run of `.ci/run` on a clean checkout of commit
884ceb8, with the twelve steps of that time (both ECO rounds among them),
passed in 3221 s (54 minutes); a run of `.ci/run` on a clean checkout of
commit 6b1082c on the same machine passed all twelve in 40 minutes. The
fill step and ECO round 3 add the fill, its extraction and its timing of
three layouts. A run of `.ci/run` on a clean checkout of commit e187c71
(before the fill's spacing faults were mended), beside other large runs,
passed 12 of the 13 steps in 1 h 23 min; the kernel stopped the sign-off
process of the ECO level's equivalence step for memory, and that step,
run again alone in the same checkout, passed (equiv, rtl and frozen). A run of `.ci/run` on a clean checkout of
commit 9e1cf01, with nothing else running, passed all thirteen steps in 1 h
4 min (the fill step 16 minutes), and one on a clean checkout of commit
c1468e2, with the four-state check on the RTL and both netlists, passed all
thirteen in 1 h 38 min (the ECO step 34 minutes, the fill step 25, the two
netlist steps 46 and 16 s).

`make signoff` rebuilds both databases from committed files, fills both
(`make fill`) and times each with its fill drawn as grounded metal (`make
fill-timing-check`), runs the
stricter antenna check of both GDS beside the hand-off views and the
project's own checks (scan shift on both netlists, four-state reset on the
RTL and both netlists, clock groups; macro
places, special wiring and changed instances run with the ECO), and then the
whole sign-off of both levels, one after the other. In the clean checkout of
release 1.2 it took 2 h 7 min: the rebuild of both databases, the ECO
rounds, the fill of both levels and their timing 28 minutes, the antenna
check 35 minutes for each GDS side by side, and the release runs 31 and 32
minutes (release 1.1's, without fill: 2 h 44 min, the release runs about 28
minutes each). A whole sign-off run on the filled GDS reaches about 45 GB
by itself (its own process alone up to 26 GB), and the ECO level's went
beyond the machine's 48 GB: it needs the machine to itself and some swap
(see Open); beside other runs, or without swap, it was stopped by the
kernel for memory. With `SIGNOFF_ARGS=--release` it gives the release
runs, which compare the figures with `runs/signoff.csv`; a changed layout is
recorded first by runs with `--record`. `make model`
runs the protocol models (outside CI, needs the `rumur` package).

Outside `make signoff`, each on the layouts as they stand: `make drc-full`
and `make drc-full-eco` (the kit's extra DRC rules and the density rules on
the filled GDS, 1 h 24 min and up to about 25 GB each; the two side by side
took 48 GB and 7 GB of swap), `make fill-picture`,
`make fill-extract`, `fill-kit`, `fill-sensitivity`, `fill-parasitics`,
`fill-gds` and `fill-drc` with `FILL_LEVEL=final` or `FILL_LEVEL=eco/round3`
(`runs/fill.rst`). The GDS that each level delivers and that sign-off reads
is `build/frer/final/fill/frer.gds` and `build/frer/eco/round3/fill/frer.gds`.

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
