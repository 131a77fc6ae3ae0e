# MAMEY-TEX

MAMEY-TEX is the 3D-LUT color-mapping YUV sampler of one GPU texture unit. It takes one 10-bit 4:2:0 texel per cycle from the texture cache, reconstructs the chroma, converts it to 12-bit RGB with a BT.709 or BT.2020 matrix, maps the color through a 9x9x9 lattice held in eight parity-banked SRAMs with tetrahedral interpolation, and filters each 2x2 quad into a 16-bit RGB sample for the shader core. Software loads the matrix and the lattice over a register ring on its own 100 MHz clock. The block is one flat ASAP7 layout at 1.1 GHz with eight fakeram_256x64 macros.

![Routed block, run r6](runs/r6_final.jpg)

The picture shows the routed block of run r6 with its M8 and M9 supply mesh on top: the two rows of four SRAM banks in the middle, the texel bus on the north edge, the sample bus on the south edge and the ring on the west edge.

## Targets and results

The block is **not signed off**. Run r6 took the frozen RTL through every stage to GDS, and the full sign-off run in both modes at every corner (`signoff run signoff/mamey_tex.toml`) passed 27 checks and failed one: electrical, with 21 pins up to 7.6 ps past Liberty's 320 ps slew limit at SS. That item stands in `signoff/pending`. The ECO stage mends it with three buffers, and a sign-off run on that ECO database passed every check but record, which failed only because the run used a scratch configuration name. The ECO stage does not yet rebuild that database reproducibly, as the known weaknesses below explain, so the figures here are those of the r6 database before it. Timing figures are at SS (0.63 V, 100 C) with 5% OCV unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +27.8 ps (worst, SS) | r6, sign-off slack |
| hold, both modes, SS, TT and FF, extracted | 0 ps | +10.1 ps (worst, FF) | r6, sign-off slack |
| core clock insertion delay, flops and SRAM clock pins | at most 350 ps | 252.8 to 326.4 ps at SS | r6, `make clock-report` on the extracted database |
| core clock skew, flops and SRAM clock pins | at most 80 ps | 73.6 ps at SS | r6, `make clock-report` |
| clock pin slew at TT | at most 60 ps | 39.6 ps | r6, sign-off clocks |
| slew, capacitance and fanout | Liberty's limits | **missed**: 21 pins at SS and 7 at FF up to 327.6 ps against 320 ps; capacitance met, fanout not limited | r6, sign-off electrical |
| SLVT share of instances | at most 28% | 22.3% of 51,360 cells | r6, `make vt-report` |
| starting utilization | 54% | 53.9% at the floorplan, 58.7% routed | r6 floorplan, `make vt-report` |
| placed cells | about 50,000 | 43,001 placed, 51,360 routed | r6 |
| static IR drop per rail | at most 3% | 1.72% on VDD, 1.96% on VSS | r6, sign-off power and ir with the 40 um feed points |
| texel and sample throughput | 1 texel per cycle, 1 sample per 4 cycles | 1000 texels and 250 samples per 1000 cycles | bench `test=workload` |
| quad latency, first texel to sample | at most 22 cycles | 18 cycles | bench `test=workload` |
| texel bus input delay, sample bus output delay, ring ports | 410 ps, 365 ps, 5 ns | met, port budgets from the tree's mean arrival | r6, sign-off sdc and slack |
| routing, DRC and LVS | clean | 0 router markers, no open or short; DRC clean on the windows checked; LVS clean | r6, sign-off routing, drc, lvs |
| coverage of lines and branches | at least 90% | 99.6% and 98.2% | sign-off coverage |
| mutants | 85% and 70% | 29 of 30 and 20 of 20 caught | sign-off mutants |
| scan shift through nine chains, four-state reset check | pass | pass on the final database | r6, `make scan-shift`, `make xcheck` |

The block is a single level with no hardened partition, so the sign-off command's flat timing of the final netlist is the block's timing. Power at SS on the workload's running stream is 68.3 mW, 48.8 mW of it in the SRAMs (run r6). The SRAMs have only a typical timing view and no layout, so paths through them, their power and the IR drop are estimates. Sign-off ran its DRC deck on 48 of the die's 238 windows, and the kit has no LVS deck, so LVS traced metal and vias to the cells' pins without device extraction. IR drop is static, with each supply fed at points 40 um apart on every M9 stripe as the integration notes require of the parent grid. The kit states no antenna rules.

RTL freeze. The RTL is frozen at commit a23014b, the last RTL change, which registered the rounded sample in S13 because the path into the sample queue kept only 11.5 ps of setup slack. A later RTL change needs a reason from a report, a review finding or a failing test, and the outline (169.884 x 130.680 um), the pins and the macro placement stay as they are from this point.

## Using the repository

The test command is `make ci`. It runs, from a clean checkout:

- `make model-check`: the reference model's format and known-answer checks;
- `signoff run signoff/mamey_tex.toml --only lock,design,bench,coverage,mutants`;
- `make ci-flow`: ORFS synthesis and the project's stages through detailed placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run signoff/mamey_tex.toml --early build/mamey_tex/4_place.odb`;
- `make check-floorplan` and its fault test, `make scan-shift` and `make xcheck` with their fault tests.

`make signoff` builds every stage to GDS and the hand-off views, runs `signoff run signoff/mamey_tex.toml` in both modes at every corner, and then the project's own checks on the final database (scan shift, four-state reset check, clock insertion and skew, SLVT share and utilization). It takes about three hours on 8 threads, most of it in detailed routing. Other targets: `make synth floorplan pdn scan place cts route eco finish gds views`, and `make clock-report` and `make vt-report`. The `eco` stage extracts the routed database and mends slew, capacitance, setup and hold misses and router markers there. Every stage writes its database under `build/mamey_tex/` and reruns only when the content of an input changes. `build/` may be a link to a cache folder.

Tools the project needs, as installed on the build machine: the `signoff` sign-off command, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only `signoff` judges sign-off. The project's own scripts cover what it does not measure: the scan shift simulation, the four-state reset check, clock insertion and skew, the SLVT share and the floorplan targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mamey_tex` |
| `tb/` | self-checking top-level testbench and its run list |
| `model/` | bit-exact reference model in Python |
| `tests/` | generated vector cases (`tests/gen_cases.py`), floorplan fault case, scan shift and four-state checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | design plan, interface specification, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Known weaknesses

- Mutant 29 of the sign-off draw, an AND of two bits of the filter weight, survives. The two bits are never set together, since a weight is at most 65536, so no input can catch it.
- With a core clock many times slower than specified (60 ns) and a short ring reset, the next ring request could take the withdrawn command's acknowledge as its own answer. At the specified clocks the acknowledge is gone long before the ring reset window ends, so this cannot occur in use; the `test=withdrawn` run holds the reset long enough at 40 ns.
- The colour matrix and the quad filter each write out the same carry-save tree. A shared module was tried, but with hierarchical synthesis it kept a boundary that cost 16% more standard-cell area, so the two copies stay.
- The RTL instantiates the RVT clock gate cell; the clock tree stage swaps the gates to SLVT.
- Hold repair after the tree, with its 20 ps margin, inserts about 7,100 buffers, most of them on scan paths, which is 14% of the routed cells.
- The routing stage repairs slew on global-route parasitics without margin, so extraction leaves 21 pins just past the 320 ps limit for the ECO stage to mend.
- The ECO stage's detailed route works over the whole die even for a few nets. On r6 it found 330 markers in its first pass for 2 rerouted nets, in a database the router had left clean, and took 1 h 12 min to converge. The cause has not been found. The stage then ended with a Tcl error after writing its database, and its script changed while it ran, so `make eco` does not yet rebuild that database reproducibly (see `runs/r6_route.rst`).
- The setup margin of 27.8 ps at SS is what remains for the kit update's 6 to 10% more wire capacitance.
- The fakeram_256x64 macro has no GDS in the kit, so each SRAM is an empty cell in the GDS and layout checks of the stream cannot see the SRAM boundary.
