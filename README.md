# Shiba-VEU

Shiba-VEU is the chained-verb executor of a programmable RDMA NIC. It runs
short verb programs for 32 threads: each verb sends one remote read to the
transport engine, and byte fields of the 256-bit response are written back
into the thread's registers, where later verbs use them as address, length
or compare value. It issues one verb per 800 MHz cycle. The block is one
flat ASAP7 hard macro on a seven-layer stack (signals on M2 to M7), about
51,000 logic cells and ten SRAM macros.

<img src="runs/r25_layout.png" width="300" alt="routed Shiba-VEU, run r25: host band and program store west, sequencer and register files mid, response band and buffers east">

Routed layout of run r25, drawn by `make picture` from the ECO database
and reduced with ImageMagick: macros, floorplan bands, cells coloured by
unit, M6 and M7 straps and the pin buses.

The block keeps one verb per cycle for every round trip up to
`NUM_TAGS` - 1 (design review S5 and D1 to D5) with `NUM_TAGS` + 5 tag
entries, at most `NUM_TAGS` reads outstanding at the request port, a port
budget in the picker and the end verb's line kept per thread. The layout
adds 480 spare cells and a fence that holds the `hq_clk` domain in the
host band.

The design on `main` is release 1.1 with three repairs (design review G1
to G3): each tag entry keeps its read's age for the port budget's
allowance, the host-queue framer drops a whole packet that it holds at a
core reset, and the shift constraints time the registers behind clock
gates. Run r25 laid it out from an empty build folder at commit e7975a3
and signed it off at commit 35c61ce, which adds the bench cases, the
documents and r25's views and changes no flow input: `make signoff` in
r25's build folder ended `SIGNOFF PASS shiba_veu: 29 passed; not
applicable: lock, frozen, antenna, levels, record` with every own check
passing (runs r25). The views in `views/` are r25's.

Release 1.1 is commit e774965 (tag `release-1.1`, release note
Shiba-VEU release 1.1), signed off by run r22. Release 1.0 is commit
765a71a (tag `release-1.0`), signed off by run r19. `git checkout` of a
tag and `make signoff` rebuild it.

## Targets and results

Figures are those of run r25 (flow from an empty build folder at commit
e7975a3, sign-off at commit 35c61ce), whose figures `runs/signoff.csv`
holds, unless a row names another source. Release 1.1's figure (run r22)
follows in brackets where it differs.

| target | limit | measured | source |
|---|---|---|---|
| verbs per 1000 cycles, `+test=workload` | 1000 | 1000 | sign-off bench |
| verbs per 1000 cycles at round trips `NUM_TAGS` - 5 to `NUM_TAGS` - 1 | 1000 | 1000 at 27 to 31 (32 tags) and 59 to 63 (64 tags) | sign-off bench (`test=long_rtt`), `make bench-64` |
| dependent request after its response, `treq_ready` at 1 | 6 cycles | missed under the interface notes' port-full exception, whose bound is 6 cycles after the later of the response and the fifth later response for an outstanding read (What is open); 6 or less outside it. Every bench run kept both bounds | sign-off bench, `make bench-64`, `tools/bench_tags.py --run` (`test=strays` seeds 1 to 30) |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| mutants caught, all and control | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 98.99% and 99.03% [98.99% and 99.02%] | sign-off coverage |
| faults of the design review's fixes | each caught | 25 of 25 (24 by the bench, `gate_enable_without_reset` by `make gate-reset-check`) [23 of 23] | sign-off faults |
| cells (planned size) | about 50,000 | 50,795 logic (55,414 at synthesis), 62,495 placed after routing [50,964, 55,549, 63,367] | sign-off size, `make block-report` |
| outline | 27,450 um2 (release 1.0 plus 2%) | 26,902 um2 (133.92 x 200.88 um) | sign-off goals |
| utilization | 50% at the floorplan | 54.8% routed, 55.1% with the spare cells | `make block-report` |
| setup slack, `func`, SS / TT / FF | 0 | +18.7 / +132.9 / +189.3 ps; `shift` +5.98 ns at SS, every register timed [+17.8 / +140.1 / +196.2 ps; `shift` +6.0 ns, registers behind clock gates untimed] | sign-off slack |
| hold slack, SS / TT / FF, both modes | 0 | +26.9 / +17.9 / +0.76 ps, the same paths in both modes; at FF into a response-buffer macro (estimate) [+24.0 / +15.9 / +4.6 ps, `shift` without the registers behind clock gates] | sign-off slack |
| hold buffers | half of r06's 9,808 | 2,873 in the final database (2,707 after the tree, 166 at global routing, 0 in the ECO); release 1.1 gave only the repair's printed counts (runs r25) | flow logs, database |
| skew at port registers, SS, `clk` / `hq_clk` | 62.5 / 100 ps | 9.5 / 17.8 ps [20.0 / 25.0 ps] | sign-off clocks |
| port registers from their mean, SS | 30 ps (specification) | `clk` 11.0 ps, `hq_clk` 11.8 ps [22.6, 26.4 ps] | `make clock-report` |
| clock-pin slew at TT | 60 ps | 25.6 ps [41.6 ps] | sign-off clocks |
| slew and capacitance | Liberty | 0 pins over (worst 0.314 ns at SS against 0.32) | sign-off electrical |
| power on M6 and M7 tracks | 20% | 15.4% and 13.3% of track length (17.5% and 13.3% of tracks) | `make track-share` |
| static IR drop | 3% | 1.54% (9.68 mV on VSS) (estimate) with each M7 strap held at the supply along its length; 35% if the straps are fed at their ends only, which is all that the seven-layer stack allows (open) | sign-off ir; `make feed-spacing`, run r16 |
| SLVT share | 28% | 6.8% of standard cells | `make block-report` |
| spare cells | about 1% of each band | 480 in 40 groups (host 5, sequencer 12, ALU 4, response 15, east 4) | flow log, `make block-report` |
| scan chains | 8, shift clean | 8 chains of 911 to 1,395 flops flushed, no mismatch; 80 spare flops on no chain | `make scan-shift` |
| control outputs after reset, four-state | known | proof from every start state, and no X on any control output from three start states | `make reset-x-check` |
| routing DRC, DRC deck, LVS | clean | router 0 markers; deck clean (27,212 markers in classes that stock blocks break are not judged); LVS traced metal to cell pins (the kit has no LVS deck) | sign-off routing, drc, lvs |
| equivalence and crossings | pass | pass; 5,270 crossings | sign-off equiv, rtl, crossings |

Figures that rest on the SRAM macros' typical-only Liberty (paths through
the macros, power, IR drop) are estimates. Power at the workload is
87.1 mW, 74.1 mW of it in the macros (estimate).

## What is open

- The six-cycle bound in the requirements has no exception. The block
  meets it with `treq_ready` at 1 except where the picker has counted on
  responses that then did not come (a round trip that grows past
  `NUM_TAGS` - 1, or stray and repeated responses in place of due ones).
  Up to five requests granted on that count can then wait at the head
  ahead of a woken thread's. The interface notes state this port-full
  exception, which applies only while such grants can still be held, and
  its bound of six cycles after the later of the response and the fifth
  later response for an outstanding read. The bench times these requests
  by that rule, and every bench run and `test=strays` at seeds 1 to 30
  kept it at 32 and 64 tags. In those seeds, whose old-read trials on the
  tag entries past `NUM_TAGS` run at a round trip of `NUM_TAGS` - 1,
  requests under the exception left more than six cycles after their
  response in 29 seeds at 32 tags and 21 at 64 (the longest 13 and 16
  cycles, which is no bound). A design without the exception needs a
  woken request to pass held requests at the head and the held ones to
  leave the slots of woken threads alone. The first form of that pass
  cost about 1,600 cells and pushed the die over the outline goal (runs
  r21).
- The completion FIFO entries (written in `clk`) and the completion unit
  stay east of the program store. In the trial of run r23 the fence held
  them in the host band, and placement fell from +53.5 ps to -49.3 ps on
  the paths from the program store into the wake queue.
- The fence costs about 24% more routed wire than release 1.0, and
  detailed routing took 90 minutes in r25 against about 30.
- RTL coverage of lines is 98.99%, below release 1.0's 99.33%; branches
  are at 99.03% against 98.95%. The points not reached are the free-list
  refill with its map empty (`veu_free_tags.sv`, which no case has
  reached and may be unreachable), an abort in the completion header
  state, a hop-limiter branch that needs `scan_en` and the fourth state of
  a two-bit host freeze state, the last three as in release 1.0.
- Hold at FF is +0.76 ps, from the response buffer's write-data register
  into a response-buffer macro, whose Liberty is typical only (release
  1.1: +4.6 ps on a scan path in the ingress unit).
- The ECO's detailed route met DRT-1231 on three pins in turn in r22 and
  none in r25. The make target allows eight attempts, each routing the
  stopped nets again from their guides.
- Design review S3 and S4. Threads woken while `treq_ready` is low form a
  long wake queue that a waiting host register write may go ahead of, so
  the six-cycle bound is stated only while `treq_ready` stays at 1. A
  launch or register write that waits for a free register-file bank has
  no stated bound, and the bench's transport cannot hold a response back
  to fill the gaps that would show it.
- Feed points for the M7 straps, an item for the chip's architecture.
  The block's share of the 3% holds with feed points at most 10 um apart
  along each strap, which only a level above M7 can provide, and the
  seven-layer stack has none. Fed at the strap ends alone, the block drops
  207.6 mV on VDD and 221.0 mV on VSS (35%, `make feed-spacing`, run r16,
  not repeated since). Sign-off's `ir` check holds each strap at the
  supply along its length and passes at 1.54%.
- One mutant survives `make mutants`: the core reset of a thread's
  outstanding-read count stuck at 0. The count is read only in the
  running and draining states. A core reset sends every thread to the
  free state, and only a launch leaves it, which clears the count on the
  same edge, so no port can show the change.
- The fault `gate_enable_without_reset` is caught by the own check `make
  gate-reset-check` (the scoreboard known after a core reset alone), not
  by the bench, because the other gated state is cleared by a launch
  before it is read. The specification does not say whether a core reset
  clears the hop counts, the need cache and the end-verb flags.
- Bench weaknesses: the bench does not reach counter saturation or a kill
  at budget 65,535, and infers pick and F-stage timing only from the
  ports. It takes a request five or six cycles after a response for its
  thread as a woken thread's, which can count an unrelated round-robin
  pick as due and loosens the host bounds in the block's favour. It
  takes a program-store write taken more than 400 cycles before a core
  reset as written, which a write held behind a status query waiting for
  completion room would break (no run does this). Sign-off runs it at the
  design's default `NUM_TAGS` only. `make bench-64` runs them at 64 with
  seven more runs (the rate at round trips 59 to 63, `test=line_rtt`,
  `test=line_hold`), outside sign-off and without gate-level runs.
- The timing models carry no on-chip variation or power, and their setup
  and hold do not follow input slew (integration notes, Timing models).
  Their pin limits and supply pins are added by `make views`.
- `port_registers.tcl` also walks from `hq_clk` and `hq_rst_n`, so the
  clock report's `hq_clk` port registers (703) include ungated leaves and
  the reset synchronizer.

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
| `doc/` | specification, interface notes, integration notes, design review, release note |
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
make bench-64         # the bench's runs with NUM_TAGS at 64, plus the rate at round trips 59 to 63 and the line-buffer runs (Verilator, outside sign-off)
make place-check      # flow through global placement, its checks, signoff --early, floorplan check
make eco              # the whole flow to GDS, with the ECO on the routed block
make signoff          # the above and the views, then signoff run in full and the own checks (3 h 25 min in run r25: 2 h 42 min to the ECO database, 41 min for views, sign-off and own checks)
make own-checks       # scan shift, four-state reset check, gated-register reset check, Vt mix, port-register clocks, track share
make stack-check      # the derived seven-layer platform against the installed kit
make views            # GDS, LEF, Liberty per corner and mode, SPEF, netlists, SDC of both modes, in build/flow/views
make views-update     # copies the small views into views/ for a commit
make views-compare    # each timing model read back against the netlist at the port registers
make feed-spacing     # static drop against the spacing of feed points on the M7 straps
make picture          # layout picture of the ECO database in build/picture: macros, bands, cells by unit, M6 and M7 straps, pins
make checks-fail      # each own check on its planted fault under tests/cases (in CI)
make triage           # worst paths of a stage grouped by register groups
```
