# Aljezur-MLSE

Aljezur-MLSE is the reflection-aware PAM4 sequence detector of one 200G
receive lane. Each 941 ps core cycle (1.0625 GHz) it takes 100 equalized
6-bit samples and 100 tentative decisions, cancels two floating-tap
reflections, cuts the stream into overlapping blocks of 248 symbols and
decides each block with a 4-state Viterbi engine. It returns 100 decisions per
cycle to the FEC decoder. The block is built on ASAP7 as eight hardened
detector tiles (`mlse_tile`, 14 engines each) around a buffer band
(`mlse_top`) with 40 SRAM macros.

![Top r6 placement density: eight tiles around the band and its 40 SRAMs](runs/img/top_place_r6_density.png)

The specification, the floorplan, clocking and power plan, the port and
register tables and the review table are in `doc/`. Run records are in
`runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 0498dc3. Both
levels have benches that pass, with 100% line and branch coverage. The tile
is routed to GDS (tile route r2), and its whole `signoff run` passes every
check but one slew miss on one net. The top's best placement is -81.4 ps
(top r4), but its global route did not converge. From top r6 the band is
160.38 um high instead of 110.16 um, because its 42 um macro rows left only
26 um for all of the band's west-east wiring. r6's global route leaves
overflow only on the 80 scan nets over the north tiles (16,819 in all, 15 in
the band). Its detailed route left 131,492 violations after the router's
first pass and was still in its second when this revision was written, so
the top has no routed database, no GDS and no whole `signoff run` yet (see
`runs/top_r6.rst`, flow of commit 7679813).

Closed: the specification and review table, the bit-exact and schedule
models, the RTL of both levels, both benches (all runs pass, both throughput
goals met, 100% coverage at both levels), the mutants draws of both levels, the routed tile
(timing met at SS and FF in both modes, IR, DRC and LVS clean in sign-off),
scan at both levels with a shift simulation of all 40 chains, the floorplan
rules, reset, Vt mix, reserved-track and clock-summary checks, and flat timing
of the routed tile.

Open: everything in `signoff/pending`, chiefly the top's timing (placed
-81.4 ps in r4 and -962.7 ps in r6 against -47 ps, no repair after the
tree), its size, its detailed route and whole sign-off run, flat timing
across both levels, the SRAM clock leads (planned 50 ps ahead, median +5.4
ps in r6), and the tile's one slew miss.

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
| top clock tree, SLVT buffers (SS) | registers near their mean | 461 to 1,104 ps, mean 877 ps; setup -1,071.9 ps, hold -259.2 ps (SS), -181.8 ps (FF), no repair | top r6 clock tree, 260739d |
| top routed layout and GDS | exists | global route 16,819 overflow, all but 15 on the scan nets over the north tiles; detailed route pass 0 131,492 violations, pass 1 unfinished; no GDS | top r6 route, 7679813, open |
| Vt mix, tile (R / L / SL) | RVT >= 35%, SLVT <= 25% | 84.3 / 15.7 / 0 % | tile route r2 |
| Vt mix, top (R / L / SL) | RVT >= 35%, SLVT <= 25% | 69.2 / 7.4 / 23.4 % (after the tree) | top r6 clock tree |
| tile cells at synthesis | <= 90,000 (1.5 x 60,000) | 85,035 | tile route r2 |
| top's own cells | <= 48,000 (1.5 x 32,000) | 232,174 placed | top r6, open |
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
