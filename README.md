# Shiba-VEU

Shiba-VEU is the chained-verb executor of a programmable RDMA NIC. It runs
short verb programs for 32 threads: each verb sends one remote read to the
transport engine, and byte fields of the 256-bit response are written back
into the thread's registers, where later verbs use them as address, length
or compare value. It issues one verb per 800 MHz cycle. The block is one
flat ASAP7 hard macro on a seven-layer stack (signals on M2 to M7), about
52,000 logic cells and ten SRAM macros.

<img src="runs/r12_layout.png" width="210" alt="routed Shiba-VEU at 32 tags: program store west, register files mid, response buffers east">

Routed layout of run r12 (commit ff5df6c), a reduced copy of the flow's
own final image of the ECO variant.

The block is not signed off. Run r12 rebuilt it from an empty build
folder at `NUM_TAGS` 32 with `make signoff` (commit ff5df6c, 307 minutes
with the own checks). It reads SIGNOFF FAIL with 25 groups passed. Two
misses of the block remain: setup in `func` at SS (-9.1 ps on 3
endpoints) and the own clock report (`hq_clk` port registers 60.5 ps
from their mean against the specification's 30 ps). The other three
failed groups were the configuration's (crossings, two stale pending
rows, views not yet committed), and are fixed since (runs r12). After
r12 the picker changed (design review A3): it never grants against a due
woken thread, and idle turns go only where no woken thread can be
granted. A second review of those rules led to design review rows S1 to
S5 and M1 to M5: a woken head that fails its check is now woken again by
the response looked up in the check cycle (S1), and the bounds at the
ports are restated from port events. Rows S3 to S5 stay partly open (see
below). That RTL has been through the bench, coverage, mutants and the
faults check, not yet through the flow.

## Targets and results

Figures are those of run r12 (`make signoff`, commit ff5df6c), and
`runs/signoff.csv` holds its sign-off figures, unless a row names
another source.

| target | limit | measured | source |
|---|---|---|---|
| verbs per 1000 cycles, `+test=workload` | 1000 | 1000 | sign-off bench |
| dependent request after its response, `treq_ready` at 1 | 6 cycles | 4 to 6 in every sign-off bench run, and in `test=host_mix` at seeds 1 to 200 at 32 and 64 tags | sign-off bench, `make bench-64`, `tools/bench_tags.py --run` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| mutants caught, all and control | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | `make mutants` on the RTL after design review A3 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.9% | `make mutants` on the RTL after design review A3 |
| cells (planned size) | about 50,000 | 51,580 logic (56,305 at synthesis), 61,871 placed after routing | sign-off size, placement |
| outline | 28,950 um2 | 26,902 um2 (133.92 x 200.88 um) | sign-off goals |
| utilization | 50% at the floorplan | 54.5% routed | sign-off placement |
| setup slack, `func`, SS / TT / FF | 0 | -9.1 ps on 3 of 21,111 endpoints (open) / +118 ps / +173 ps; `shift` +6.0 ns | sign-off slack |
| hold slack, SS / TT / FF, both modes | 0 | +27.0 / +17.6 / +6.5 ps | sign-off slack |
| hold buffers | half of r06's 9,808 | 1,205 (959 after the tree, 245 at global routing, 1 in the ECO) | flow logs, runs r12 |
| skew at port registers, SS, `clk` / `hq_clk` | 62.5 / 100 ps | 14.9 / 60.1 ps | sign-off clocks |
| port registers from their mean, SS | 30 ps (specification) | `clk` 12.0 ps, `hq_clk` 60.5 ps (open) | `make clock-report` |
| clock-pin slew at TT | 60 ps | 25.8 ps | sign-off clocks |
| slew and capacitance | Liberty | 0 pins over (worst 0.285 ns, 18.3 fF at SS) | sign-off electrical |
| power on M6 and M7 tracks | 20% | 15.4% and 13.3% | `make track-share` |
| static IR drop | 3% | 1.54% (9.7 mV) (estimate) | sign-off ir |
| SLVT share | 28% | 6.2% of standard cells | `make block-report` |
| scan chains | 8, shift clean | 8 chains of 911 to 1,357 flops flushed, no mismatch | `make scan-shift` |
| control outputs after reset, four-state | known | proof from every start state, no X on any control output from three start states | `make reset-x-check` |
| routing DRC, DRC deck, LVS | clean | router 0 markers; deck clean (26,931 markers in classes that stock blocks break are not judged); LVS traced metal to cell pins (the kit has no LVS deck) | sign-off routing, drc, lvs |
| equivalence and crossings | pass | equiv pass; crossings 5,270, pass with the corrected entry (`signoff run --only crossings` on r12's database) | sign-off equiv, rtl, crossings |

Figures that rest on the SRAM macros' typical-only Liberty (paths through
the macros, power, IR drop) are estimates. Power at the workload is
86.3 mW, 74.1 mW of it in the macros (estimate).

## What is open

- Design review S3: after a stall of `treq_ready`, threads woken while the
  picker was stopped form a long wake queue, and waiting host register
  writes may go ahead of it. Dependent requests then left up to 14 cycles
  after their responses in trials over `test=stalls` seeds 1 to 40. The
  six-cycle bound is stated only while `treq_ready` stays 1.
- Design review S4: a launch or register write waits for a cycle without
  a field write to its bank. The waiting write takes an issue slot in
  every cycle it can, which bounds the wait in practice, but no bound is
  stated and no bench case covers it.
- Design review S5: one verb per cycle holds only while the round trip is
  at most `NUM_TAGS` - 6 (26 at 32 tags), not up to `NUM_TAGS` reads
  outstanding. Five more tag entries, or the restated rate, is the block
  owner's decision.

- Setup in `func` at SS: -9.1 ps from `u_response.capture_tag[0]` to
  `u_sequencer.u_wake_queue.count[3]` (3 endpoints, -16.8 ps in all). The
  flow's own view read -27.8 ps after routing and +0.9 ps at global
  routing. The ECO stage repairs slew, capacitance, clock leaves and hold,
  not setup. A setup step in it stopped with RSZ-0074 and is not in the
  repository.
- Port registers of `hq_clk` reach 60.5 ps from their mean at SS (703
  registers from 172.9 to 277.3 ps), against the 30 ps of the
  specification's clock plan. Sign-off's port skew (60.1 of 100 ps)
  passes. Not yet traced.
- A launched thread waits while the threads that chase their reads keep
  a woken thread waiting in every cycle, at the latest until one of them
  ends (interface notes, Timing at the ports). `test=chains` case
  `due_run` shows 875 cycles of due requests in a row. The change of the
  idle-turn order has not had its own review round yet.
- The ECO's detailed route stopped three times with DRT-1231 in run r12,
  on pins of nets it had not touched, and routed clean at the fourth and
  last attempt allowed.
- One mutant survives `make mutants` (30 of 30 caught over all modules,
  19 of 20 in control logic): the core reset of a thread's outstanding-read
  count stuck at 0. The count is read only in the running and draining
  states. A core reset sends every thread to the free state, and only a
  launch leaves it, which clears the count on the same edge, so no port
  can show the change. Sign-off's proof ran out of time on it.
- Bench weaknesses: the bench does not reach counter saturation or a kill
  at budget 65,535, and infers pick and F-stage timing only from the ports.
  It takes a request five or six cycles after a response for its thread as
  a woken thread's, and times host writes and first picks in the cycles
  that this leaves. Its rate windows allow the picks that send nothing
  after a wrong branch guess, for an unknown next verb at a response and
  for a kill, but not the fallback pick that the interface notes also
  list.
  Sign-off runs it at the design's default `NUM_TAGS` only. `make bench-64`
  runs the same twelve runs at 64, outside sign-off and without gate-level
  runs.
- The timing models carry no on-chip variation (integration notes, Timing
  models).
- The block's static drop depends on how densely the chip feeds its M7
  straps. Nothing lies above M7 in the seven-layer stack, and feeding the
  straps at their ends alone is far over the limit (integration notes,
  Supplies and static IR drop).
- The integration notes still give r06's pin positions, clock insertion
  delays and feed-spacing figures. The views in `views/` are those of
  r12.
- Release 1.0 has not been made.

Each open sign-off item is a row in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/macros/` holds the behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench, the four-state reset check and its start-state proof |
| `model/` | the transaction-level reference model in Python and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, the stack set-up script and its check, floorplan, pin placement, power grid, scan, clock-tree, ECO, report and view scripts |
| `tools/` | track-share report, floorplan check, timing triage, scan-shift simulation, timing-model comparison, feed-spacing analysis, four-state reset check |
| `tests/cases/` | planted faults and small inputs for the own checks, the stack check and sign-off's fault check |
| `doc/` | specification, interface notes, integration notes, design review |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the hand-off views that integration reads: abstract, timing models, constraints, track share (generated by `make views`, copied by `make views-update`) |
| `runs/` | the table of runs, a record of each run that decided something, and the last sign-off figures |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, Verilator, Icarus, KLayout and Debian's `python3-pytest`, which
`.ci/run` installs. Build output goes to `build/`. A stage reruns when the
content of its inputs changes.

```
bash .ci/run          # the CI test: make ci (lint, model, bench with coverage and mutants, bench-64, place-check, stack-check, checks-fail)
make lint             # Verilator lint of the RTL
make model            # reference-model tests
make bench            # signoff run --only lock,design,bench
make mutants          # the same with coverage and mutants
make bench-64         # the bench's twelve runs with NUM_TAGS at 64 (Verilator, outside sign-off)
make place-check      # flow through global placement, its checks, signoff --early, floorplan check
make eco              # the whole flow to GDS, with the ECO on the routed block
make signoff          # the above and the views, then signoff run in full and the own checks (about 5 hours)
make own-checks       # scan shift, four-state reset check, Vt mix, port-register clocks, track share
make stack-check      # the derived seven-layer platform against the installed kit
make views            # GDS, LEF, Liberty per corner and mode, SPEF, netlists, SDC of both modes, in build/flow/views
make views-update     # copies the small views into views/ for a commit
make views-compare    # each timing model read back against the netlist at the port registers
make feed-spacing     # static drop against the spacing of feed points on the M7 straps
make picture          # layout picture of the ECO database in build/picture: macros, bands, cells by unit, M6 and M7 straps, pins
make checks-fail      # each own check on its planted fault under tests/cases (in CI)
make triage           # worst paths of a stage grouped by register groups
```
