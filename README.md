# Shiba-VEU

Shiba-VEU is the chained-verb executor of a programmable RDMA NIC. It runs
short verb programs for 32 threads: each verb sends one remote read to the
transport engine, and byte fields of the 256-bit response are written back
into the thread's registers, where later verbs use them as address, length
or compare value. It issues one verb per 800 MHz cycle. The block is one
flat ASAP7 hard macro on a seven-layer stack (signals on M2 to M7), about
56,000 logic cells and ten SRAM macros.

<img src="runs/r02_placement.png" width="210" alt="placed Shiba-VEU: program store west, register files mid, response buffers east">

Global placement of run r02 (commit 0274c85). The block is not signed
off. It is placed, not yet routed.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| verbs per 1000 cycles, `+test=workload` | 1000 | 1000 | `signoff run --only lock,design,bench` | e7f4986 |
| dependent request after its response | 6 cycles | 4 to 6 in every bench run | bench `test=chains` | e7f4986 |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only lock,design,bench` | e7f4986 |
| mutants caught | 26 of 30, 14 of 20 | passed, 5 survivors | `signoff run --only mutants` | e7f4986 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.2% | `signoff run --only coverage` | 91efb66 |
| cells (planned size) | about 50,000 | 55,665 logic, 60,953 in all | runs r01, r04 | b8b1abf |
| utilization at floorplan | 50% | 49.7% | `make place-check` | b8b1abf |
| setup slack at SS, placed, `clk` | about -60 ps before the tree | -35.3 ps | run r05 | b8b1abf |
| setup slack at SS, placed, `hq_clk` | met | met (minimum period 1,617 ps) | run r05 | b8b1abf |
| clock skew at port registers | 30 ps | 218 to 249 ps (first trial) | run r03 | 0274c85 |
| power on M6 and M7 tracks | 20% | 15.4% and 13.3% | floorplan trial | 0274c85 |
| static IR drop | 3% | 1.03% VDD, 1.54% VSS (estimate, placed trial) | floorplan trial | 0274c85 |
| SLVT share | 28% | 11.9% at synthesis | run r01 | 0274c85 |
| routing, DRC, LVS, antenna, full sign-off | pass | not run | | |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## What is open

- Placed timing: 279 paths of the wake path from response capture to the
  wake flags miss by up to 35.3 ps before the clock tree (run r05). The
  RTL fix is to register the tag-table read and wake a cycle later.
- `NUM_TAGS` stays at 64. At 32, nearest the plan's 50,000 cells, the
  picker can give a woken thread's freed tag to another thread and the
  six-cycle bound breaks (run r04).
- Clock tree, routing, GDS and the full sign-off run have not been done.
  The first tree trial had 218 to 249 ps of skew and needed 12,024 hold
  buffers (run r03).
- Bench weaknesses: the bench does not reach counter saturation or a kill
  at budget 65,535, cannot run `NUM_TAGS` other than the specification's
  value, and infers pick and F-stage timing only from the ports. Eight
  extra seeds of `random_resets` and `reset_hq`, outside the listed runs,
  pass since the bench allows `cpl_valid` to fall while a core reset closes
  the port, as the interface notes say; they are not in CI.
- Mutant survivors, each still wanting a better test: `!woken_next` in
  `veu_sequencer.sv:670`; `operand_b[38]` stuck at 0 in the ALU's upper-zero
  test; the core reset of `outstanding` stuck at 0; `host_first[0]`
  inverted in the host-slot arbiter; `woken[24]` stuck at 0.
- Gate-level simulation, equivalence and crossings have not been run yet.
  Coverage runs in CI with the mutants.

Each open sign-off item is a row in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/macros/` holds the behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model in Python and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, the stack set-up script, floorplan, pin placement, power grid, scan and clock-tree hooks |
| `tools/` | track-share report, floorplan check, timing triage |
| `doc/` | specification, interface notes, integration notes, design review |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, Verilator, Icarus, KLayout, and Debian's `python3-pytest`, which
`.ci/run` installs. Build output goes to `build/`.

```
bash .ci/run          # the CI test: make ci
make lint             # Verilator lint of the RTL
make model            # reference-model tests
make bench            # signoff run --only lock,design,bench
make mutants          # the same with coverage and mutants
make place-check      # flow through global placement, its checks, signoff --early, floorplan check
make place            # flow through detailed placement
make triage           # worst paths of a stage grouped by register groups
```

`make cts`, `make route`, `make final` and `make gds` carry the flow on;
they have not yet been run to the end on the current RTL.
