# MAMEY-TEX

MAMEY-TEX is the 3D-LUT color-mapping YUV sampler of one GPU texture unit. It takes one 10-bit 4:2:0 texel per cycle from the texture cache, reconstructs the chroma, converts it to 12-bit RGB with a BT.709 or BT.2020 matrix, maps the color through a 9x9x9 lattice held in eight parity-banked SRAMs with tetrahedral interpolation, and filters each 2x2 quad into a 16-bit RGB sample for the shader core. Software loads the matrix and the lattice over a register ring on its own 100 MHz clock. The block is one flat ASAP7 layout at 1.1 GHz with eight fakeram_256x64 macros.

![Routed block, run r11](runs/r11_final.jpg)

The picture shows the routed block of run r11 with the supply mesh hidden: the two rows of four SRAM banks (magenta) in the middle, the standard cells and their signal wiring on M1 to M7 around them, the texel bus on the north edge, the sample bus on the south edge and the ring on the west edge.

## Release 1.2

Release 1.2 is tag `release-1.2`. Its RTL mends two reset faults of the register crossing that every earlier release has: the core side could run a random command that the ring node raised from its power-up state before it had sampled its own reset, and a `lattice_data` write answered busy across a core reset could still be written to its bank. The core side now takes a ring request only after its own two-flop copy of `ring_rst_n` has risen and the request has been seen low, and no lattice access is applied at an edge at which the core side is reset. The sign-off bench's `test=core_reset` and the power-up check (`make powerup`) fail on the earlier RTL and pass on this one.

Every level was built again from this RTL, each from a clean clone of commit a3eabbc with an empty build folder and an empty `HOME` on 8 threads:

- run r11, `make signoff`: the frozen block and its kit-update ECO, **SIGNOFF PASS mamey_tex** and **SIGNOFF PASS mamey_tex_eco** ("r11: release 1.2, the frozen block and its kit-update ECO on the mended RTL" in `runs/`);
- run c4, `make signoff-compact`: the compact derivative, **SIGNOFF PASS mamey_tex_compact**, after one fix of the routing ECO stage ("c4: release 1.2, mamey_tex_compact on the mended RTL" in `runs/`).

Every own check of each level passed. The commits after a3eabbc change documents, tests and the routing ECO stage's clock-slew step (commit 73c64ff). Run c4's clone was moved to that commit after its first sign-off run and built again from the routing ECO stage. The step leaves run r11's databases as they are: its detection, run with the committed script on r11's routed database, found no flop clock pin over the limit. `runs/signoff.csv` was written by the three sign-off runs. Timing figures are at SS (0.63 V, 100 C) with 5% OCV unless stated.

Releases 1.0 (tag `release-1.0`, run r8) and 1.1 (tag `release-1.1`, run c3) are built from the RTL before the mend and carry both faults. Their run records stay in `runs/`.

## Targets and results

Frozen block, run r11:

| Target | Limit | Measured | Source in run r11 |
|---|---|---|---|
| setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +30.9 ps (worst, SS) | sign-off slack |
| hold, both modes, SS, TT and FF, extracted | 0 ps | +2.3 ps (worst, FF) | sign-off slack |
| core clock insertion delay, flops and SRAM clock pins | at most 350 ps | 244.1 to 305.8 ps at SS | `make clock-report` on the extracted database |
| core clock skew, flops and SRAM clock pins | at most 80 ps | 61.7 ps at SS | `make clock-report` |
| clock slew at TT | at most 60 ps | 48.1 ps | sign-off clocks |
| slew, capacitance and fanout | Liberty's limits | met; fanout not limited | sign-off electrical |
| SLVT share of instances | at most 28% | 25.0% of 45,739 cells | `make vt-report` |
| starting utilization | 54% | 53.8% at the floorplan, 56.7% routed | floorplan log, `make vt-report` |
| placed cells | about 50,000 | 42,912 placed, 45,739 routed | stage logs, `make vt-report` |
| static IR drop per rail | at most 3% | 1.64% on VDD, 2.48% on VSS | sign-off ir with the 40 um feed points |
| texel and sample throughput | 1 texel per cycle, 1 sample per 4 cycles | 1000 texels and 250 samples per 1000 cycles | sign-off bench `test=workload` |
| quad latency, first texel to sample | at most 22 cycles | 18 cycles | sign-off bench `test=workload` |
| texel bus input delay, sample bus output delay, ring ports | 410 ps, 365 ps, 5 ns | met, port budgets from the tree's mean arrival | sign-off sdc and slack |
| routing, DRC and LVS | clean | 0 router markers, no open or short; DRC clean on the 48 windows checked; LVS clean | sign-off routing, drc, lvs |
| outline | 22,190 to 22,210 um2, 1.295 to 1.305 | 22,200.4 um2, 1.300 | sign-off goals |
| coverage of lines and branches | at least 90% | 99.6% and 98.2% | sign-off coverage |
| mutants | 85% and 70% | 29 of 30 and 20 of 20 caught | sign-off mutants |
| scan shift through nine chains, four-state reset check, floorplan | pass | pass on the final database | `make scan-shift`, `make xcheck`, `make check-floorplan` |

The lock check is not applicable in a clean clone, which has no copy of the locked limits beside it; `signoff run signoff/mamey_tex.toml --only lock` in the project's own checkout passed at the release commit (3 of 3 items).

Margins kept for the kit update, from the trial on run r6 ("Run r6: estimate errors, hold buffers and the kit-update trial" in `runs/`):

| Margin | Needed | r11 | State |
|---|---|---|---|
| setup at SS: the trial's loss of 18.5 ps plus 10 ps | at least 28.5 ps | 30.9 ps | met, by a later clock on one capture flop |
| skew, so that 1.10 times the wire share stays under 80 ps | at most 72 ps | 61.7 ps | met |
| insertion after the trial's growth of 6.1 ps | under 350 ps | 305.8 ps | met |

The block is a single level with no hardened partition, so the sign-off command's flat timing of the final netlist is the block's timing. Power at SS on the workload's running stream is 67.8 mW, 48.8 mW of it in the SRAMs (run r11). The SRAMs have only a typical timing view and no layout, so paths through them, their power and the IR drop are estimates. Sign-off ran its DRC deck on 48 of the die's 238 windows, and the kit has no LVS deck, so LVS traced metal and vias to the cells' pins without device extraction. IR drop is static, with each supply fed at points 40 um apart on every M9 stripe as the integration notes require of the parent grid. The kit states no antenna rules.

RTL freeze. The RTL is frozen at commit a3eabbc, the last RTL change, which mended the two reset faults above on failing tests. The change before it registered the rounded sample in S13 (commit a23014b). A later RTL change needs a reason from a report, a review finding or a failing test, and the outline (169.884 x 130.680 um), the pins and the macro placement stay as they are.

## Kit-update ECO

The ECO scripts are in `eco/` and described in "MAMEY-TEX kit-update ECO" in `doc/`. `eco/kit_update.py` writes the banned list, the combined dont-use list and the scaled extraction and RC files into `build/mamey_tex_eco/kit/`. The stages `eco-before`, `eco-swap`, `eco-repair`, `eco-route` and `eco-finish` take the frozen final database to `build/mamey_tex_eco/`, `make changed-share` measures the share of changed cells, `make handoff` builds the hand-off set, and `signoff/mamey_tex_eco.toml` is the ECO's sign-off configuration.

In run r11 the kit update takes setup at SS from +30.9 to +16.2 ps. All 4,644 banned INVx1 become INVx2 (1,926 of them legalized), repair adds 2 hold buffers and resizes nothing, and the 3,840 changed nets are routed again in six passes over 24.2 minutes to 0 markers. ECO'd block, run r11, extracted with the updated rules:

| Target | Limit | Measured | Source in run r11 |
|---|---|---|---|
| setup, both modes, SS, TT and FF | 0 ps | +12.3 ps (worst, SS) | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps | +4.5 ps (worst, FF) | sign-off slack |
| core clock insertion, flops and SRAM clock pins | at most 350 ps | 248.4 to 311.2 ps at SS | `make clock-report` |
| core clock skew, flops and SRAM clock pins | at most 80 ps | 62.8 ps (sign-off's own figure 63.4 ps) | `make clock-report`, sign-off goals |
| slew, capacitance and fanout | Liberty's limits | met; fanout not limited | sign-off electrical |
| SLVT share of instances | at most 28% | 25.0% of 45,741 cells | `make vt-report` |
| static IR drop per rail | at most 3% | 1.65% on VDD, 2.30% on VSS | sign-off ir |
| banned instances | 0 | 0 | `make changed-share` |
| cells moved or resized beyond the banned ones | at most 6% | 0 of 45,739 (0.00%) | `make changed-share` |
| moved cells, banned ones included | at most 2,748 | 1,926 | sign-off goals |
| logic, pins, pin order, outline | unchanged | unchanged | sign-off frozen |
| routing, DRC and LVS | clean | 0 router markers, no open or short; DRC clean on the windows checked; LVS clean | sign-off routing, drc, lvs |
| scan shift, four-state reset check on the ECO'd netlist, floorplan | pass | pass on the ECO's database | `make scan-shift`, `make xcheck-netlist`, `make check-floorplan` |

`signoff run signoff/mamey_tex_eco.toml` gave **SIGNOFF PASS mamey_tex_eco** (28 passed; lock not applicable in the clean clone). Power at SS is 68.1 mW. `make handoff` built the hand-off set into `build/mamey_tex_eco/handoff/` (GDS, netlist, abstract LEF, SPEF, Liberty at SS and FF each written in an OpenROAD session of its own, SDC of func and shift); its models read setup +12.3 ps at SS and hold +3.5 ps at FF.

## Compact derivative: mamey_tex_compact

mamey_tex_compact is the same RTL, ports, clocks, modes and targets in a die of 158.652 x 122.040 um (19,361.9 um2, 13% less than the frozen block), built on the updated kit from synthesis on: its own synthesis with the kit's dont-use list, the scaled RC set-up in placement and repair, the scaled extraction rules at every corner, and a routing ECO stage with a setup margin of 0. Its floorplan keeps two rows of four banks with 15.12 um channels and places the block north of centre, so that the southern units get a band of 23.8 um ("c1: floorplan of mamey_tex_compact" in `runs/`). Its supply grid keeps the core grid's vias 0.81 um from each macro, so that the rail below the south row of banks is fed under the banks ("c3: release 1.1, the derivative with its supply grid mended"). `make signoff-compact` builds and signs it off; `signoff/mamey_tex_compact.toml` is its configuration.

In release 1.2 it is built and signed off by run c4. Its first sign-off run failed only on clock slew at TT at one flop (64.4 ps against 60), which the tree builder had hung straight on a branch net 35 um from its driver. The routing ECO stage now gives such a clock pin a buffer of its own, and `make signoff-compact` ran again in the same clone from that stage, which gave **SIGNOFF PASS mamey_tex_compact** with every own check passing.

![Routed derivative, run c4](runs/c4_final.jpg)

| Target | Limit | Measured | Source in run c4 |
|---|---|---|---|
| setup, both modes, SS, TT and FF, updated extraction | 0 ps | +29.2 ps (worst, SS) | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps | +2.7 ps (worst, FF) | sign-off slack |
| core clock insertion, flops and SRAM clock pins | at most 350 ps | 247.7 to 298.8 ps at SS | `make clock-report` |
| core clock skew | at most 80 ps | 51.1 ps (sign-off's own figure 67.3 ps) | `make clock-report`, sign-off clocks |
| clock slew at TT | at most 60 ps | 43.6 ps | sign-off clocks |
| SLVT share of instances | at most 28% | 25.0% of 45,300 cells | `make vt-report` |
| static IR drop per rail | at most 3% | 1.85% on VDD, 2.02% on VSS | sign-off ir with the 40 um feed points |
| die | at most 19,400 um2, 1.295 to 1.305 | 19,361.9 um2, 1.300 | sign-off goals, `make check-floorplan` |
| starting utilization | 62.1% (plan) | 62.2% at the floorplan, 65.7% routed | floorplan log, `make vt-report` |
| banned instances | 0 | 0 in synthesis and in the final database | `make banned-count` |
| throughput and latency | 1000 and 250 per 1000 cycles, 22 cycles | 1000, 250, 18 cycles | sign-off bench |
| routing, DRC and LVS | clean | 0 router violations in sign-off; DRC clean on the windows checked; LVS clean | sign-off routing, drc, lvs |
| scan shift, four-state reset check on RTL and final netlist, floorplan | pass | pass | own checks |

Power at SS on the workload stream is 68.1 mW, 48.9 mW of it in the SRAMs. The hand-off set (GDS, netlist, abstract LEF, SPEF, Liberty at SS and FF, SDC of both modes) was built by `make compact-handoff` in run c4; its models read setup +29.2 ps at SS and hold +2.7 ps at FF. The outline, pins, feed points and clock arrivals are in the integration notes' section on the derivative.

## Using the repository

The test command is `make ci`. It runs, from a clean checkout:

- `make model-check`: the reference model's format and known-answer checks;
- `signoff run signoff/mamey_tex.toml --only lock,design,bench,coverage,mutants`;
- `make ci-flow`: ORFS synthesis and the project's stages through detailed placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run signoff/mamey_tex.toml --early build/mamey_tex/4_place.odb`;
- `make check-floorplan` and its fault tests (a flipped macro, a misplaced pin and the derivative's outline on the reference case), `make scan-shift` and `make xcheck` with their fault tests;
- `make xcheck-netlist` and its fault test: the four-state reset check on the placed, stitched netlist, and on a copy whose sample-queue valid reset is tied off, which must fail;
- `make powerup` and `make powerup-fault`: 20,000 Verilator power-ups of the RTL from random flop and SRAM states with the core reset released long before the ring reset, each register read back over the ring and every unrequested slot or ring word counted, and the same on a copy whose crossing is armed without the ring reset, which must fail (`tests/powerup/README.rst`);
- `make kit-update-fault`: the kit-update script must refuse five bad rules and RC files, each at its line;
- `make banned-count-fault`: the banned-instance count must find the one banned inverter of a hand-written netlist and of a database written from it, and refuse a netlist it cannot read.

`make signoff` builds both levels and signs them off. For the frozen block (`make signoff-frozen`) it builds every stage to GDS and the views, runs `signoff run signoff/mamey_tex.toml` in both modes at every corner, and then the project's own checks on the final database: scan shift, four-state reset check on the RTL and on the final netlist, clock insertion and skew, SLVT share and utilization, and the floorplan check. For the ECO (`make signoff-eco`) it applies the kit update, runs the ECO stages and the hand-off set, `signoff run signoff/mamey_tex_eco.toml`, the changed share and the same own checks on the ECO's database with the updated extraction. In run r11 the frozen level took 1 h 37 min on 8 threads and the ECO 53 minutes, most of both in detailed routing; a detailed route that needs many passes or restarts can take several times longer. Other targets: `make synth floorplan pdn scan place cts route eco finish gds views`, `make clock-report`, `make vt-report`, `make pictures RUN=name` (the layout pictures in `runs/`), and `make kit-update`, `eco-before` to `eco-finish`, `eco-gds`, `changed-share`, `changed-share-fault` and `handoff`. The `eco` stage of the frozen flow extracts the routed database and mends slew, capacitance, setup and hold misses and router markers there; it also gives each flop whose data pin has under `ECO_SETUP_MARGIN` (30 ps) of setup at SS a later clock by a delay buffer in front of its clock pin, where the flop has that slack to spare, and each flop clock pin with more than `ECO_CLOCK_SLEW` (65 ps at SS, about 56 ps at TT against sign-off's 60) a buffer of its own, and it leaves a database that needs none of this as it is. `make signoff-compact` builds the derivative mamey_tex_compact into `build/mamey_tex_compact/` (stages `compact-synth` to `compact-finish`, `compact-gds`, `compact-handoff`), runs `signoff run signoff/mamey_tex_compact.toml` and the own checks on its final database: banned count on the synthesized netlist and the final database, scan shift, four-state reset check on the RTL and the final netlist, clock report, threshold-flavour report and the floorplan check at the derivative's outline. `make signoff` does not build it. Every stage writes its database under `build/` and reruns only when the content of an input changes. Two levels built side by side on one machine share a memory lock (`/tmp/mamey_tex_memory.lock`), so that the router check, which needs about 35 GB, never runs beside a detailed route. Stage scripts run through `flow/openroad.sh`, which reads each script whole before it runs, so a script saved during a long stage cannot reach it. `build/` may be a link to a cache folder.

Tools the project needs, as installed on the build machine: the `signoff` sign-off command, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3, and for `make pictures` also `xvfb-run` and ImageMagick (Debian packages xvfb and imagemagick). Only `signoff` judges sign-off. The project's own scripts cover what it does not measure: the scan shift simulation, the four-state reset check, clock insertion and skew, the SLVT share, the floorplan targets and, for the ECO, the banned count and the changed share.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mamey_tex` |
| `tb/` | self-checking top-level testbench and its run list |
| `model/` | bit-exact reference model in Python |
| `tests/` | generated vector cases (`tests/gen_cases.py`), hand-written fault cases, scan shift and four-state checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings, the project's Tcl stages and measuring scripts |
| `eco/` | kit-update script, ECO stages, changed-share check and hand-off targets |
| `signoff/` | sign-off configurations of the frozen block, the ECO and the compact derivative, locked limits |
| `doc/` | design plan, interface specification, design review, integration notes and the ECO note |
| `runs/` | run table, run records and layout pictures |

## Known weaknesses

- The setup margin for the kit update rests on one delay buffer: in run r11 only `u_color_matrix/s5_rgb[24]` was under 30 ps (23.0 ps), and a BUFx2 in front of its clock pin took it to 38.5 ps, which left the block's worst setup at 30.9 ps, 2.4 ps over the 28.5 ps needed. The step can only help a flop with slack to spare on its outgoing paths and on hold; an endpoint without it is reported and left. The kit update took 14.7 ps from r11 at the ECO's before stage, and 20.0 ps from release 1.0's r8, more than the 18.5 ps measured on r6 that the margin was set from.
- Two changes to the whole tree were tried on r6 and rejected before ("Run r6: estimate errors, hold buffers and the kit-update trial", section Skew attempts): balancing every leaf on global-route parasitics did not converge, since each delay buffer also moved its sibling leaves, and legalizing the tree stage's delay buffers after each round cost 59 ps of setup for 3 ps of skew.
- Hold at FF is thin: 2.3 ps on r11, on a scan-in port path (`scan_in[7]` to the SI pin of `u_sample_output/g_entry[10].word[2]`), and 4.5 ps on the same path after the ECO. The ECO'd block's Liberty model at FF reads 3.5 ps, since it is written without the clock port's driving cell.
- The restitched scan chains cost about 14 ps of setup at the tree stage, which repair recovered.
- The frozen block of r11 holds 4,644 INVx1 instances, each of which the ECO swaps for the one-site-wider INVx2. 1,959 of them had no free site beside them, and 1,926 moved, so their 3,836 nets were routed again.
- Mutant 29 of the sign-off draw, an AND of two bits of the filter weight, survives. The two bits are never set together, since a weight is at most 65536, so no input can catch it.
- With a core clock many times slower than specified (60 ns) and a short ring reset, the next ring request could take the withdrawn command's acknowledge as its own answer. At the specified clocks the acknowledge is gone long before the ring reset window ends, so this cannot occur in use; the `test=withdrawn` run holds the reset long enough at 40 ns.
- The colour matrix and the quad filter each write out the same carry-save tree. A shared module was tried, but with hierarchical synthesis it kept a boundary that cost 16% more standard-cell area, so the two copies stay.
- A detailed route on a routed database routes the whole die again in its first two passes, so any ECO that touches a net costs them: 24 min on 8 threads for the one net of r11's setup-margin step and 24 min for its kit-update ECO (51 and 77 min on release 1.0's r8).
- Repeated code that `duplicates` still lists: the derivative's synthesis rule in `flow/compact.mk` has the shape of release 1.0's in the Makefile (left apart so that release 1.0's synthesis rule is untouched), the kit cell-model list is written in both `tests/scan_shift/scan_shift.py` and `tests/xcheck/xcheck.py`, the RTL file list with its stand-in files in both `tests/xcheck/xcheck.py` and `tests/powerup/powerup.py`, and the three netlists of the banned-count fault cases differ by one line each, by design.
- In shift mode sign-off reads the worst setup as the functional bound of the ring answer's crossing (`ack_busy` to `held_word`, `set_max_delay 909`, +404.2 ps on r11 and +430.2 ps on r8), while OpenROAD reports no such path in shift mode and reads the next crossing (+756.6 ps on r9). The path is named in "r9: release 1.0 built again, and its shift-mode path"; why OpenROAD's case analysis cuts it was not traced further. The bound stays, since the same wires must meet it in functional mode.
- The derivative's routing ECO stage routes the whole die again for a single change: one hold buffer in runs c2 and c3, one clock buffer in run c4. In each of the three it stopped once on DRT-1231 on a pin the ECO did not touch and started again, and it left 262, 257 and 249 router markers after 20 passes. Every one has a clock net with the tree's non-default rule (36 nm spacing on M1 and M2, against the technology's 18 nm) among its sources, nearly all M1 and M2 spacing to a rail or another net; one measured on c2 has a gap of 27 nm. Sign-off holds such nets to the LEF's spacing and passes them, as does the router check after fillers. The stage took 2 h 18 min on c2, 1 h 51 min on c3 and 55 min on c4. The cause of the whole-die reroute and of the DRT-1231 stops was not found.
- The derivative's clock tree stage can hang a flop straight on a branch net above the leaves (run c4, `u_color_matrix/s4_offset[37]` below the S4 matrix gate), since its leaf steps only handle nets that drive flops alone. The routing ECO stage mends the clock slew of such a pin with a buffer of its own, which makes its clock later: the flop's scan-pin hold at FF came to 2.7 ps, the derivative's worst. The tree stage itself was not changed, and the ECO step's limit is set at SS from one pin's ratio between SS and TT.
- The derivative's placement leaves the south-west corner and a strip along the east edge nearly empty, as release 1.0 did (density pictures of c1); a lower placement density was not tried.
- The router check after fillers leaves 376 markers on release 1.2's frozen block, 352 on its ECO'd block and 446 on the derivative (runs r11 and c4). None is off the checker's tile lines on r11's two levels. The one off the lines on c4 is a zero-width end-of-line keep-out marker on M5, the rule and shape of release 1.0's five such markers, each of which was read as lying on a 52 to 68 nm M5 segment between a V4 and a V5 of one net, which the kit's DRC deck does not judge ("r10: release 1.0 signed off again with the release 1.1 scripts"); c4's was not read in the DEF. The markers on the tile lines were read only as the first of each rule and layer, and none was fixed.
- The fakeram_256x64 macro has no GDS in the kit, so each SRAM is an empty cell in the GDS and layout checks of the stream cannot see the SRAM boundary.
- The power-up check simulates two states without delays, so a synchronizer never goes metastable, and it runs only the order of the fault it was written for, the core reset released long before the ring reset. The reverse order, a reset of one side alone and traffic during power-up are not run, and the lattice is not read back. Verilator 5.046 gives every element of an unpacked array the same random start value, so the check edits the generated reset code to give each element its own seed; it stops if it finds an array reset it cannot change.
