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
which is the base after a timing ECO. Both are signed off.

![B stepping layout](runs/layout.png)

The B stepping's layout, 2979 x 2128 um of core: lanes in the west, the four
bank columns on the north and south edges, the 250 um keep-out in the middle
band, the sequence generator's macro in the north-west corner. The 76 cells
that the two ECO rounds resized are marked with 40 um squares; they lie in
the lanes and the crossbar. The picture is made by `make picture-eco` at
commit 56999bd and scaled to 800 pixels; the base alone is in
`runs/layout_base.png`.

## Targets and results

Figures are from the release runs of release 1.0.1 (`signoff run ...
--release`, both levels) in a clean checkout of commit ebba067, in which
`make signoff` had rebuilt both databases from the committed files
(`runs/release-1.0.1.rst`; figures recorded in `runs/signoff.csv`), unless
the source says otherwise. The base is the same layout as in release 1.0
(commit c101f2e); the B stepping is the second ECO round.

| Target | Required | A stepping, base, 6.4 ns | B stepping, ECO, 6.154 ns | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` |
| Setup, `func` and `shift`, slow corner, 5% OCV, 190 ps | slack >= 0 | +0.156 ns | +0.148 ns (release 1.0: +0.053 ns) | sign-off slack |
| Hold, every mode, fast corner, 50 ps | slack >= 0 | +0.115 ns | +0.115 ns | sign-off slack |
| Instances changed by the ECO | <= 3% of the base's | | 76 of 144,111 (0.053%) in two rounds, fill left out on both sides | `make eco-count`, `runs/eco.rst` |
| Port budgets (40.625%, 50.375% of the clock) | as the locked limits | met | met | sign-off sdc, slack |
| Verdict latency, uncontended | <= 9 cycles | 7 cycles | 7 cycles | testbench `latency` |
| Throughput, bank-balanced, backlogged | >= 3960 per 1000 cycles | 3966 | 3966 | testbench `workload` |
| Size | about 95,000 instances (190,000 ceiling) | 94,008 logic cells, 104,612 synthesized, 144,098 placed | the same, 76 cells resized | sign-off size, placement |
| Cell area (no fill) | none | 2,865,553 um2 | 2,865,756 um2 | sign-off placement |
| Die area | <= 6,460,000 um2 | 6,451,428 um2 (2999.52 x 2150.82 um) | the same | sign-off goals |
| Static IR drop | <= 2% per rail | 0.08% (0.98 mV) | 0.09% (1.02 mV) | sign-off ir |
| Power, workload | none | 174.4 mW | 181.35 mW | sign-off power |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| DRC with the kit's extra rules (862 rules) | no marker | no marker (1 h 42 min) | no marker (1 h 43 min) | `make drc-full`, `make drc-full-eco`, `runs/drc-full.rst` |
| Stricter antenna deck | ratio <= 220 | no marker | no marker | `make antenna-strict-all`, `runs/antenna.rst` |
| Setup margin for the chip's metal fill: wire capacitance rise at slow before setup slack reaches zero | none | +6.10% | +8.02% | `make fill-sensitivity`, `runs/fill.rst` |
| Setup at slow with the kit's metal fill drawn as grounded metal | none | +0.099 ns | +0.115 ns | `make fill-kit`, `runs/fill.rst` |
| Density rules on a copy filled by the kit's fill script | the kit's rules, after fill | fails: the same rules as the B stepping (open) | fails: Metal1 to Metal5 at 19.6 to 31.4% of the die (35% needed), 24 to 33 windows on Metal2 to Metal5 under 25% (open) | `make fill-drc`, `runs/fill.rst` |
| Flow's timing against sign-off | within 25 ps | under 1 ps, slow and fast | under 1 ps, slow and fast | `runs/correlation.rst`, `runs/eco.rst` |
| SRAM clock tap ahead of the registers | about 1 ns at slow | 1.040 ns slow, 0.392 ns fast | the same tree | `make clock-groups` at commit c101f2e |
| Mutants caught | 85% and 70% | 28 of 30, 18 of 20 | the same | sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 98.4% branches | the same | sign-off coverage |

ECO rounds to 162.5 MHz (`runs/eco.rst`), on the base's 144,111 instances
without fill:

| Round | Change | Setup WNS / TNS, slow, `func` | Hold WNS, fast | Failing ends | Changed in round / total | Share | Sign-off | Commit |
|---|---|---|---|---|---|---|---|---|
| base | none, at 6.154 ns | -0.090 / -0.131 ns | +0.115 ns | 2 | | | `--only timing`: slack fails, 2 ends | 97f68b3 |
| 1 | 4 cells resized on the crossbar's lane select | +0.053 / 0 ns | +0.115 ns | 0 | 4 / 4 | 0.003% | SIGNOFF PASS (release 1.0) | c101f2e |
| 2 | 72 cells resized, repaired with every wire capacitance raised by 6% at slow, a margin for metal fill | +0.148 / 0 ns | +0.115 ns | 0 | 72 / 76 | 0.053% | SIGNOFF PASS (release 1.0.1) | ebba067 |

The levels' own sign-off runs leave the kit's extra rules out (`[decks]
extra_rules = false`, which sign-off allows above 10,000 cells, as a release
run does); they ran in runs of their own from `signoff/frer_decks.toml`. The
block draws no metal fill: the density rules ran on copies filled by the
kit's fill script (`signoff/frer_fill.toml`), and the integration notes give
the fill's margin (`doc/integration.rst`, section "Antennas and fill").

## Status

Release 1.0.1 is commit ebba067: both levels gave SIGNOFF PASS with `--release` in a
clean checkout of that commit (`runs/release-1.0.1.rst`). There, `make
signoff` rebuilt both databases (the same DEFs as the working build's) and
passed the base's release run and the stricter antenna check of both GDS, but
the kernel stopped the ECO level's release run for memory, beside the antenna
check; that run then passed alone in the same checkout, as did the project's
own checks. Commit 2b49964 runs the antenna check before the sign-off runs (not yet run
from a clean checkout). Release 1.0 was commit
c101f2e, and stays buildable from its own checkout.

Changed since release 1.0:

* The B stepping is ECO round 2 (72 more cells resized, 76 in all), which
  repairs setup with every wire capacitance raised by 6% at the slow corner,
  a margin for the chip's metal fill: release 1.0's round 1 left +2.41%
  before setup slack reached zero, and missed setup by 0.001 ns with the
  platform's density fill drawn as grounded metal (`runs/eco.rst`,
  `runs/fill.rst`). The base is unchanged.
* The kit's whole DRC deck, extra rules included, ran on both levels' GDS
  (`make drc-full`, `make drc-full-eco`, `runs/drc-full.rst`).
* `make signoff` runs the stricter antenna deck on both GDS
  (`make antenna-strict-all`).
* Fill and timing: whether the extraction reads fill, the wire-capacitance
  sensitivity of both steppings, fill drawn as grounded metal, and the kit's
  fill script on copies of the GDS with the density rules
  (`make fill-extract fill-kit fill-sensitivity fill-gds fill-drc`,
  `runs/fill.rst`), and the margin that the chip's fill must keep in the
  integration notes.

Closed:

* The specification (`doc/`), the reference model and the protocol models
  (`model/`), the RTL at full size with `LANES = 15` (`rtl/`, frozen since
  commit 4590d04), the testbench (`tb/`, locked since release 1.0), constraints
  by mode (`constraints/`), and the flow from synthesis to GDS (`flow/`,
  `tools/`).
* The base at 156.25 MHz. Its last timing reads the layout as sign-off does
  (OpenRCX from the DEF, the LEF's via resistances, corner capacitance, one
  corner a session), and agrees with sign-off to a picosecond
  (`runs/correlation.rst`). The repair on the global routes holds slews to
  0.6 ns, which mended the crossbar's slow wires (`runs/eco.rst`).
* The timing ECO to 162.5 MHz: two rounds, 76 cells resized
  (`runs/eco.rst`). Macro places, special wiring and supply pins are unchanged
  against the base (`make physical-frozen`), and sign-off's frozen check holds
  logic, clock tree, ports, pins, pin order and outline.
* The kit's extra DRC rules on the base: no marker. The same on the B stepping's round 2 (`runs/drc-full.rst`).
* Antennas: the stricter deck finds no marker on the base's GDS, and no diode
  was added (`runs/antenna.rst`). The same on the B stepping's round 2 (43 min, 6.7 GB).
* Fill: neither the flow's extraction nor sign-off's reads fill that the DEF
  holds, so the margin is measured: the base takes +6.10% of wire
  capacitance at slow and the B stepping +8.02%; the kit's metal fill drawn
  as grounded metal leaves +0.099 ns and +0.115 ns of setup slack.
* Global route congestion: 3 gcells stay one track over the adjusted capacity
  in the gap between the north bank columns, which the router accepts
  (`runs/congestion.rst`).
* The hand-off views of both databases (`make views`) and the integration
  notes for both steppings (`doc/integration.rst`).

Open:

* Metal density: copies of both steppings filled by the kit's fill script
  fail sign-off's density rules on Metal1 to Metal5 (19.6 to 31.4% of the
  die against a 35% minimum; 24 to 33 of the 800 um windows under 25% on
  Metal2 to Metal5). The kit's fill adds only 1.9 to 4.7% there; the block
  must raise its own metal density (supply stripes on Metal2 to Metal5, or
  its own fill between its wires), which needs a new base and ECO round
  (`runs/fill.rst`).
* The kit's Activ and GatPoly fill step was not run to its end (20.5 GB
  after 7 minutes, stopped for memory). Without it, Activ (35.51%) and
  GatPoly (21.51%) already meet the global rules and no Activ window failed.
* The ECO's second round and the fill step have not been timed in CI.
* The pipeline Murphi model bounds its traffic to stay under five minutes
  (`doc/models.rst`).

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
of the fill scripts. A clean-checkout run of `.ci/run` at commit 97f68b3
passed the ten steps it then had in 54 minutes, on a machine shared with two
sign-off runs (it was paused for 8 of those minutes); the ECO's second round
and the fill step have not been timed in CI yet.

`make signoff` rebuilds both databases from committed files, runs the
stricter antenna check of both GDS beside the hand-off views and the
project's own checks (scan shift, four-state reset, clock groups; macro
places, special wiring and changed instances run with the ECO), and then the
whole sign-off of both levels, one after the other. In the clean checkout of
release 1.0.1 the rebuild of both databases and their views took 25 minutes,
the base's release run about 27 minutes and the ECO level's 35 minutes, and
the antenna check 42 to 47 minutes a GDS. A whole sign-off run reaches about
40 GB by itself (its own process alone 21 to 22 GB), so it needs the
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
