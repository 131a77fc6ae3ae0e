# MAMEY-TEX

MAMEY-TEX is the 3D-LUT color-mapping YUV sampler of one GPU texture unit. It takes one 10-bit 4:2:0 texel per cycle from the texture cache, reconstructs the chroma, converts it to 12-bit RGB with a BT.709 or BT.2020 matrix, maps the color through a 9x9x9 lattice held in eight parity-banked SRAMs with tetrahedral interpolation, and filters each 2x2 quad into a 16-bit RGB sample for the shader core. Software loads the matrix and the lattice over a register ring on its own 100 MHz clock. The block is one flat ASAP7 layout at 1.1 GHz with eight fakeram_256x64 macros.

![Placed block after the trial clock tree, run r5](runs/r5_cts.jpg)

The picture shows run r5 after the trial clock tree: the two rows of four SRAM banks with their two pin channels in the middle, the input, upsampler and matrix logic to the north, and the interpolator, filter and sample queue to the south.

## Targets and results

The block is **not signed off**. It has been taken through placement, the clock tree, timing repair and global routing at the real clock (run r5), and one development run (d1, on the RTL before the last colour matrix change) through detailed routing. The full sign-off run in both modes has not been made. Figures are from the run named in each row, at the SS corner (0.63 V, 100 C) with 5% OCV unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock period | 909 ps | placed WNS +8.6 ps, TNS 0 (placement parasitics, ideal clock) | r5 placement |
| setup after the tree and repair | 0 ps, with about 20 ps kept for the kit update | +11.5 ps at global route after repair (-48.1 ps straight after the tree) | r5 routing stage |
| hold at FF | 0 ps | +7.7 ps at global route after repair (-67.6 ps straight after the tree) | r5 routing stage |
| core clock insertion delay | at most 350 ps | 270.3 to 332.8 ps | r5 trial tree, `make clock-report` |
| core clock skew (flops and SRAM clock pins) | at most 80 ps | 62.5 ps | r5 trial tree |
| SLVT share of instances | at most 28% | 25.0% placed, 26.2% after the tree, 24.0% after repair | r5, `make vt-report` |
| starting utilization | 54% | 53.8% | r5 floorplan |
| placed cells | about 50,000 | 42,884 placed, 43,995 with the tree, 48,213 after post-tree repair | r5 |
| texel throughput | 1 per cycle | 1000 texels and 250 samples per 1000 cycles | bench `test=workload` |
| quad latency, first texel to sample | at most 22 cycles | 18 cycles | bench `test=workload` |
| texel bus input delay, sample bus output delay, ring ports | 410 ps, 365 ps, 5 ns | in the SDC; constraints judged by `signoff --early` | r4 placement |
| static IR drop per rail | at most 3% | not measured yet | |
| router markers after detailed routing | 0 | 4 (M4 spacing at the abutted macro rows, floorplan changed since); the sign-off routing check sees the same four | d1, `runs/d1_route.rst` |
| extracted setup and hold, both modes, SS, TT and FF | 0 ps | setup met (+21.2 ps at SS); hold -5.4 ps on 3 to 5 scan-input endpoints | d1, sign-off timing check |
| clock pin slew at TT | at most 60 ps | 93.8 ps on 68 of 4,050 pins | d1, sign-off clocks check |
| antennas | 0 | 0 (the technology LEF states no antenna rules) | d1 |
| KLayout DRC and LVS | clean | not run yet | |

What is closed: the RTL at full size, the bench (every run passes, mutants 29 of 30 and 20 of 20 caught), the constraints, the floorplan, the power grid, scan with nine chains, placement at the target clock, and a clock tree within its insertion and skew limits. What is open: detailed routing, extraction, the whole sign-off run in both modes, IR drop, DRC and LVS, coverage, RTL freeze, and the kit-update ECO. The sign-off command has judged lock, design, bench, coverage (lines 99.6%, branches 98.2%), mutants, crossings (on a test database) and, on the placed database, the constraints and taps; nothing else has run yet, so `signoff/pending` and `tb/pending` are empty.

## Using the repository

The test command is `make ci`. It runs, from a clean checkout:

- `make model-check`: the reference model's format and known-answer checks;
- `signoff run signoff/mamey_tex.toml --only lock,design,bench,coverage,mutants`;
- `make ci-flow`: ORFS synthesis and the project's stages through detailed placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run signoff/mamey_tex.toml --early build/mamey_tex/4_place.odb`;
- `make check-floorplan` and its fault test, `make scan-shift` and `make xcheck` with their fault tests.

Other targets: `make synth floorplan pdn scan place cts route finish gds views`, and `make clock-report` and `make vt-report`. Every stage writes its database under `build/mamey_tex/` and reruns only when the content of an input changes. `build/` may be a link to a cache folder.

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
- The fakeram_256x64 macro has no GDS in the kit, so each SRAM is an empty cell in the GDS and layout checks of the stream cannot see the SRAM boundary.
