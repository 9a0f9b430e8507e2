# Aljezur-MLSE

Aljezur-MLSE is the reflection-aware PAM4 sequence detector of one 200G
receive lane. Each 941 ps core cycle (1.0625 GHz) it takes 100 equalized
6-bit samples and 100 tentative decisions, cancels two floating-tap
reflections, cuts the stream into overlapping blocks of 248 symbols and
decides each block with a 4-state Viterbi engine. It returns 100 decisions per
cycle to the FEC decoder. The block is built on ASAP7 as eight hardened
detector tiles (`mlse_tile`, 14 engines each) around a buffer band
(`mlse_top`) with 40 SRAM macros.

![Top r7 routed layout: eight tiles around the band and its 40 SRAMs, scan nets down the first and third channels](runs/img/top_route_r7.png)

The specification, the floorplan, clocking and power plan, the port and
register tables and the review table are in `doc/`. Run records are in
`runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 0498dc3. Both
levels have benches that pass, with 100% line and branch coverage. The tile
is routed to GDS (tile route r2), and its whole `signoff run` passes every
check but one slew miss on one net.

Both levels now reach GDS. The top's first full pass routes with the
router's pass 0 only and repairs neither timing nor slew after the clock
tree, so its layout is far from clean:

- Top r6 (flow of commit 5bef1ff) left 131,492 routing violations. Its whole
  `signoff run`, in both modes at SS, TT and FF, ended SIGNOFF FAIL: 14
  checks pass (among them lock, design, bench, coverage, mutants, grid, sdc
  and corners), size is open, and crossings, gatesim, equiv, rtl, macros,
  routing, power, ir, drc, lvs, slack, clocks, electrical and levels fail.
  Flat timing across both levels has run in both modes at SS and FF and
  fails on the same unrepaired paths (setup -1,260.1 ps, hold -267.8 ps at
  SS in func).
- r6's gatesim and equiv failures came from the tree script, which hung 10
  SRAM clock pins on nets below clock gates. Top r7 (flow of commit
  4f0fcf9) takes SRAM clock pins only to nets of their own source, and moves the scan pins over the
  channels between the tiles. r7's global route leaves 117 overflow (r6
  16,819), its detailed route 101,657 violations, and on its GDS equiv and
  gatesim pass (`signoff run --only`). Flat timing on r7 fails on the same
  unrepaired paths (setup -1,087.5 ps, hold -206.5 ps at SS in func). No
  whole run has been made on r7 yet (see `runs/top_r7.rst`).
- The top's crossings are now listed, and `--only crossings` passes on r6's
  netlist.

Closed: the specification and review table, the bit-exact and schedule
models, the RTL of both levels, both benches (all runs pass, both throughput
goals met, 100% coverage at both levels), the mutants draws of both levels,
the routed tile (timing met at SS and FF in both modes, IR, DRC and LVS clean
in sign-off), scan at both levels with a shift simulation of all 40 chains,
the reset, Vt mix and clock-summary checks, flat timing of the routed tile,
and GDS at both levels.

Open: everything in `signoff/pending`, chiefly the top's timing (placed
-81.4 ps in r4 and -892.1 ps in r7 against -47 ps, no repair after the
tree), its slew, its routing violations, its size, a whole sign-off run on
r7, the SRAM clock leads (planned 50 ps ahead, median +2.2 ps
in r7), two clock nets that r7's router left on reserved M7 tracks (r6 had
none), the two floorplan rules that the top breaks, the placed tile's
abstract that the top is still placed and routed with, and the tile's one
slew miss.

| target | limit | measured | run, commit |
|---|---|---|---|
| decided symbols per cycle, top | >= 100 | 100.0 | top bench `test=workload`, b39ecc7 |
| decided symbols per cycle, tile | >= 12.5 | 12.645 | tile bench `test=workload`, b39ecc7 |
| line and branch coverage | >= 90% | 100% / 100% at both levels | `signoff run --only coverage`, ccae858 |
| tile routed setup / hold (SS / FF) | >= 0 | +24.0 ps / +15.9 ps | tile route r2, b39ecc7 |
| tile whole sign-off run | PASS | 26 passed, electrical failed (slew 327 ps at 320) | tile route r2, b39ecc7 |
| tile static IR drop | <= 0.5% | passed (sign-off `ir`) | tile route r2 |
| top placed WNS at SS | >= -47 ps | -81.4 ps (TNS -2,146 ps) | top r4, 0498dc3 |
| top setup after the clock tree (SS) | >= 0 | -50.4 ps (TNS -14,254 ps), hold -351.8 ps unrepaired | top r4 clock tree |
| top clock tree, SLVT buffers (SS) | registers near their mean | 440 to 959 ps, mean 861 ps; setup -1,045.2 ps, hold -172.9 ps (SS), -133.0 ps (FF), no repair | top r7 clock tree, 4f0fcf9 |
| top routed layout and GDS | exists | GDS; 117 global route overflow, 101,657 detailed route violations after pass 0 | top r7 route, 4f0fcf9, open |
| top whole sign-off run | PASS | SIGNOFF FAIL: 14 checks pass, 14 fail, size open | top r6 route, 5bef1ff |
| top flat timing, both levels (func SS) | >= 0 | setup -1,260.1 ps, hold -267.8 ps | top r6 route, 5bef1ff |
| Vt mix, tile (R / L / SL) | RVT >= 35%, SLVT <= 25% | 84.3 / 15.7 / 0 % | tile route r2 |
| Vt mix, top (R / L / SL) | RVT >= 35%, SLVT <= 25% | 69.2 / 7.4 / 23.5 % (routed) | top r7 route, 4f0fcf9 |
| tile cells at synthesis | <= 90,000 (1.5 x 60,000) | 85,035 | tile route r2 |
| top's own cells | <= 48,000 (1.5 x 32,000) | 232,187 placed; sign-off counts 211,400 without buffers and ties | top r7, 4f0fcf9, open |
| top mutants (all / control) | >= 85% / >= 70% | 86.7% / 85% | `signoff run --only mutants`, 0f28df9 |

The figures come from the runs named in the run table (`runs/runs.rst`).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` signs off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Building and testing

```
bash .ci/run          # the landing checks; ends with "N passed, N failed"
make tile-final       # tile from RTL to GDS, with stage reports
make tile-views       # the tile's abstract and one Liberty view a corner
make top-place        # top through detailed placement on the placed tile's views
make top-final        # top clock tree, routing and GDS on the routed tile's views
make signoff          # both levels to GDS, both whole sign-off runs, own checks
make own-checks       # scan shift, reset, flat timing, Vt mix, tracks, clocks
```

CI (`.ci/run`) runs the model tests, a short schedule run, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the tile flow
through placement with the floorplan rules check (which must also fail on a
tile with one pin moved), and `signoff run --early` on the placed tile and on
the synthesized top. One run at commit fe52186 took 32 minutes (10 passed, 0
failed), over the 20 minutes that we aim at, mostly in the tile's placement,
the top's synthesis and the top's mutants.

`build/` is only a work folder; every result rebuilds from the committed
files. A stage reruns when the content of its inputs changes. Runs use 8
threads, and repeat exactly only at that count.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The largest
are the size of the band and of the engines (about 5,850 placed cells an
engine against the plan's 2,100, and 235,447 band cells against 16,000, so
the outline grew to four 172.8 x 111.24 um tiles a row), and the top's clock
tree, whose latency of about 1 ns at SS turns the 5% derates into thousands
of hold misses between branches.
