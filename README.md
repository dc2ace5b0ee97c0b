# Woodlark-MSR reply processor

`msr_top` is the multibeam Mode S reply processor of the ADS-B receiver payload. It takes snapshots of the
eight-element L-band panel (8-bit I/Q, 8 MS/s), forms six beams, detects Mode S preambles in each beam,
slices and CRC-checks each reply from a 128 us history, corrects one or two weak bits of DF17/18 replies,
removes copies seen in neighbouring beams, and sends each reply as three beats on a 64-bit AXI4-Stream. An
APB4 port on its own clock sets weights and thresholds and reads counters. It is hardened as one flat block
in IHP SG13G2 at 100 MHz at the slow corner (1.08 V, 125 C), with six SRAM macros, full scan and clock gating.

![Routed msr_top, release 1.7](doc/images/layout_lp.png)

*Routed layout of release 1.7 (run `lp17-signoff-1`, layout of commit 35a5837, `make GRADE=lp picture`):
history macros along the north edge, candidate macros on the south edge, the merge table on the east side
with the reply pins below it, TopMetal1 power straps north-south. The layouts of release 1.5, release 1.4
and releases 1.0 to 1.1 are `doc/images/layout_lp-eco.png`, `doc/images/layout_g125-lp.png` and
`doc/images/layout.png`, and the specification's floorplan section shows the latter coloured by unit.*

## Status

**Release 1.7, copies held by the stream, is commit d7bb4bb, signed off at the release bars by `make signoff` in a clean clone of commit d7bb4bb (run `full-signoff-17`).** It is release 1.3's design
with four faults of its RTL mended (integration notes, section Errata), laid out again by release 1.3's flow
in the same outline, pins and grid (`GRADE=lp`, `signoff/msr_top_lp.toml`, specification section Release
1.7). The merge carries each last chip as a 29-bit snapshot number, which its 64-bit table entry holds
whole, so copies of one reply leave as one reply however long the formatter holds the reply stream, within
the two limits of holding that the entry sets (interface, section Reply stream; specification, section
Signatures). The held-stream cases fail on release 1.6's RTL and pass on 1.7 (run `lp17-findings`,
`runs/lp17-findings.rst`).
On the new layout (DEF 0ed4e13e, commit 35a5837), `signoff run signoff/msr_top_lp.toml --record` without
its faults check and a second run of the faults check beside it ended (run `lp17-signoff-1`,
`runs/lp17-signoff-1.rst`):

    SIGNOFF PARTIAL msr_top_lp (not signed off): 30 passed; not applicable: frozen, levels, record; not run: faults
    PASS  faults       20 of 20 items passed, 1794 s

with 16.89 mW on the workload, worst setup slack +1.236 ns and worst hold slack +0.065 ns, our ten own
checks of the layout and the seven tests of the findings passing. In a clean clone of commit d7bb4bb with an
empty HOME, `make signoff SIGNOFF_CORES=8 LP_SIGNOFF_FLAGS=--release` rebuilt the layout with its DEF
unchanged, ran sign-off at the release bars and every own part, and ended in 123 minutes, beside CI and the
extra DRC rules (run `full-signoff-17`, `runs/full-signoff-17.rst`):

    SIGNOFF PASS msr_top_lp: 31 passed; not applicable: lock, frozen, levels
    signoff of release 1.7: 0 of 18 parts failed

with all 20 faults caught and the record of `lp17-signoff-1` met (19 of 19); `lock` had nothing to compare
in the clone's folder, and `signoff lock` passes in the working checkout. Later commits add documents and run
records, and move the held-copy case folder (2.5 MB) from `tests/cases/` into the build folder, where `make
held-copy-test` now generates it byte-identical but for its README and passed again (run `ft-33`, commit
a5fbce4). The kit's extra DRC rules found no marker on the 1.7 GDS (run `extra-drc-lp17-2`,
`runs/extra-drc-lp17.rst`). Still open for release 1.7: see Left out, and still open.

Release 1.6 is commit 3037d83 (tag `v1.6`), signed off whole on its layout (run `lp16-signoff-1`) and at the
release bars in a clean clone (run `full-signoff-16`: `SIGNOFF PASS msr_top_lp: 32 passed`, `signoff of
release 1.6: 0 of 15 parts failed`). Release 1.7 takes its place. The extra DRC rules on its GDS did not
finish (run `extra-drc-lp16`).

The ECO of release 1.5 and its tests stay in `eco/`, outside the build and CI; they run at commit 9064ed3
(tag `v1.5`), where `make signoff` also builds release 1.4. At later commits `make lp-layout` builds
the current release of the low-power RTL, and releases 1.3, 1.4, 1.5 and 1.6 are built at their own commits
(d469e73, 5b7abeb, 9064ed3 and 3037d83).

**Release 1.5, the functional ECO of release 1.3, is commit 9064ed3, signed off: at the release bars by
`make signoff` in a clean clone of commit 9064ed3 (run `full-signoff-15`).** It mends the two faults that a
functional review found in the RTL of releases 1.0 to 1.4 (integration notes, section Errata): FR-1, a
candidate slot lost for good when its entry leaves in the cycle that the merge frees the slot, and FR-2, a
sent merge entry overwritten while the other way is empty, so that a late copy goes out again. The fixes
are a patch in `eco/msr_top_lp/fixes.patch` on a copy of release 1.3's RTL, and a metal-only ECO on release
1.3's routed database (DEF c11e633c, rebuilt unchanged) that wires 39 of its spare cells from 11 groups: an
OR into each of the 24 entries' valid registers and one NAND in the merge's choice of way. No cell is added,
removed, moved or resized, 111 nets are routed again with no router violation, and the netlist is proved
equal to the patched RTL and different from release 1.3's at exactly the 25 changed registers (run
`lp-eco-1` at commit 9a89d32, `runs/lp-eco-1.rst`; specification section Release 1.5, the functional ECO of release 1.3). Both
findings' tests fail on release 1.3 and pass on 1.5 (run `lp-eco-findings`, tests of commit f282497 run at d953744,
`runs/lp-eco-findings.rst`).
The first whole run of `signoff/msr_top_lp-eco.toml --record` (run `lp-eco-signoff-1`,
configuration of commit b11f756, `runs/lp-eco-signoff-1.rst`, layout DEF 451a7590) passed 31 checks and failed `equiv`, whose reference, a
fresh synthesis of the patched RTL, built two lanes' multipliers unlike release 1.3's; the reference is now
release 1.3's synthesized netlist with the same fixes, proved equal to the patched RTL. In a clean clone of
commit 9064ed3 with an empty HOME, `make signoff SIGNOFF_CORES=7 LPECO_SIGNOFF_FLAGS=--release` rebuilt
release 1.3 (c11e633c), the ECO (451a7590) and release 1.4 (f8b2e207), ran release 1.5's sign-off at the
release bars beside release 1.4's whole run, then every own check of each, and ended in 81 minutes (run
`full-signoff-15`, `runs/full-signoff-15.rst`):

    SIGNOFF PASS msr_top_lp-eco: 33 passed; not applicable: levels
    signoff of release 1.5: 0 of 16 parts failed
    SIGNOFF PASS msr_top_g125-lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.4: 0 of 11 parts failed
    signoff: 0 of 27 parts failed

Release 1.5's run caught all 13 faults and met the record of `lp-eco-signoff-1` (19 of 19). It draws 17.42
mW on the workload as 1.3 does, with worst setup slack +1.880 ns and worst hold slack +0.076 ns. The kit's
extra DRC rules found no marker on its GDS (run `extra-drc-lp-eco`, layout of commit 9a89d32). Release 1.4 carries FR-1 and FR-2, and releases 1.0 to 1.5 carry FR-3.
Releases 1.6 and 1.7 take the place of release 1.5.

**Release 1.4, the 125 MHz grade of the low-power base, is commit 5b7abeb, signed off: whole on its layout
(run `g125-lp-signoff-1`, layout of commit aac3f49) and at the release bars by `make signoff` in a clean clone
of commit 5b7abeb (run `full-signoff-14`).** It is release 1.3's RTL, clock gates and spare cells with the
clock schedule of release 1.2 (history macros clocked about 0.5 ns ahead of their capture registers, core
reset built as a tree), in the outline, pins and TopMetal1 straps of release 1.1 (`GRADE=g125-lp`,
`signoff/msr_top_g125-lp.toml`, which includes the grade's locked limits; specification section Release
1.4). Its first timing at 8.0 ns by class is `runs/g125-lp-first-timing.rst`: the snapshot counter that
limited release 1.2 no longer binds, so the RTL is 1.3's unchanged. Its merge channel is 40 um wide, which
takes global routing from 19 tracks of overflow to none (`runs/g125-lp-channel.rst`), and its clock
schedule on the new tree is `runs/g125-lp-clock-schedule.rst`. On the layout (DEF sha256 f8b2e207),
`signoff run signoff/msr_top_g125-lp.toml --record` ended (run `g125-lp-signoff-1`,
`runs/g125-lp-signoff-1.rst`):

    SIGNOFF PASS msr_top_g125-lp: 31 passed; not applicable: frozen, levels, record

with 20.74 mW on the workload (goal at most 22.5 mW; release 1.2 draws 29.15 mW), worst setup slack +0.118 ns
(goal at least +0.10 ns; a history read, `u_hist0.u_macro` into `u_hist0.rd_data[25]`), worst hold slack
+0.078 ns (fast corner), and our own checks 0 of 10 failed. In a clean clone of commit 5b7abeb with an empty
HOME, `make signoff SIGNOFF_CORES=7 G125LP_SIGNOFF_FLAGS=--release` rebuilt both layouts with their DEFs
unchanged (1.3: c11e633c, 1.4: f8b2e207), ran release 1.3's sign-off whole and release 1.4's at the release
bars side by side, then every own check of each, and ended in 58 minutes (run `full-signoff-14`,
`runs/full-signoff-14.rst`):

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.3: 0 of 11 parts failed
    SIGNOFF PASS msr_top_g125-lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.4: 0 of 11 parts failed
    signoff: 0 of 22 parts failed

Release 1.4's run there had the release bars on, caught all eleven faults and met the record of
`g125-lp-signoff-1` (19 of 19). The kit's extra DRC rules found no marker on the 1.4 GDS (run
`extra-drc-g125-lp`). At the same commit the layouts of releases 1.2, 1.0.1 and 1.1 rebuilt with
their DEFs unchanged (c02f4ddb, 40cbd610 and a38b239d, run `rebuild-14`). Still open for release 1.4: see
Left out, and still open.

**Release 1.3, the low-power base of msr_top at 100 MHz, is commit d469e73, signed off: at the release bars (run `release-1.3`, layout of commit db3b8d2) and by `make signoff` with the grade in a clean clone of d469e73 (run `full-signoff-13`).**
It puts clock gates on the registers that release 1.1 clocked in every cycle while their data hardly change,
and carries 162 groups of spare cells for later metal-only changes, in the outline, pins and TopMetal1
straps of release 1.1 (`GRADE=lp`, `signoff/msr_top_lp.toml`, specification section Release 1.3, the
low-power base). It draws 17.42 mW on the testbench's workload against 23.32 mW for release 1.1 (-25.3%,
goal at most 18.6 mW), with the breakdown by class, unit and gate of both in `runs/power-1.1-breakdown.rst`
and `runs/power-1.3-changes.rst`. In a fresh clone of commit 11daf10, `make lp-layout` built the base (DEF
sha256 c11e633c) and `signoff run signoff/msr_top_lp.toml --record` ended (run `lp-signoff-1`,
`runs/lp-signoff-1.rst`):

    SIGNOFF PASS msr_top_lp: 31 passed; not applicable: frozen, levels, record

Its own checks in the same clone passed: 0 of 11 parts failed, with the sign-off run. In a fresh clone of commit db3b8d2 (which adds documents, the record and
the pictures), `signoff run signoff/msr_top_lp.toml --release` on the rebuilt layout (same DEF) ended (run
`release-1.3`, `runs/release-1.3.rst`):

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels

with all eleven faults caught and the record of `lp-signoff-1` met (19 of 19). In a clean clone of commit
d469e73 with an empty HOME, `make signoff SIGNOFF_CORES=7` rebuilt both layouts with their DEFs unchanged
(1.3: c11e633c, the grade: c02f4ddb), ran both sign-off runs side by side and every own check of each, and
ended in 126 minutes (run `full-signoff-13`, `runs/full-signoff-13.rst`):

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.3: 0 of 11 parts failed
    SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels
    signoff of the 125 MHz grade: 0 of 10 parts failed
    signoff: 0 of 21 parts failed

The kit's extra DRC rules found no marker on the 1.3 GDS (run `extra-drc-lp`, `runs/extra-drc-lp.rst`).
At release 1.5's head, `make signoff-1.3` (a target up to that head) signed it off again alone (run `signoff-1.3-15`: `SIGNOFF PASS
msr_top_lp: 32 passed`, `signoff-1.3: 0 of 11 parts failed`, DEF c11e633c).
The tag `v1.3` names commit d469e73 in the checkout where it was made. Still open for release 1.3: see
Left out, and still open.


**Release 1.2, the 125 MHz grade of msr_top, is commit b64d4e9, signed off**, and signed off again alone at
commit 5b7abeb by `make signoff-1.2` (run `signoff-1.2-14`: `SIGNOFF PASS msr_top_g125: 32 passed`, own
checks 0 of 9 failed, DEF c02f4ddb unchanged). It is the same block with
core_clk at 8.0 ns, in the outline, pins and TopMetal1 straps of release 1.1 (`make check-drop-in` passes),
from the same RTL, with the rail stacks of 1.1 in its grid from the start (`GRADE=g125`,
`signoff/msr_top_g125.toml`, specification section The 125 MHz grade). Its layout closes with the history
macros clocked about 0.5 ns ahead of the registers that capture their read data
(`runs/g125-clock-schedule.rst`, after the first timing at 8.0 ns by class in `runs/g125-first-timing.rst`).
In a fresh clone of commit b64d4e9, `make g125-layout` rebuilt the grade (DEF sha256 c02f4ddb) and
`signoff run signoff/msr_top_g125.toml --release` ended (run `release-1.2`, `runs/release-1.2.rst`):

    SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels

with the release bars on, all eleven planted faults caught and the record of run `full-signoff-12` met
(19 of 19 figures). The grade's own checks in the same clone: 0 of 9 failed. The whole sign-off of the
three layouts is run `full-signoff-12` (`runs/full-signoff-12.rst`): in a fresh clone of commit 215649e
(b64d4e9 adds only documents, the record file, the grade's layout picture and its file name in `make
picture`), `make signoff
G125_SIGNOFF_FLAGS=--record` rebuilt all three layouts, with the DEFs of releases 1.0.1 and 1.1 unchanged
(sha256 40cbd610 and a38b239d), and ended:

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels
    SIGNOFF PASS msr_top_g125: 31 passed; not applicable: frozen, levels, record

    signoff of release 1.0: 0 of 8 parts failed
    signoff of the 1.1 ECO: 0 of 9 parts failed
    signoff of the 125 MHz grade: 0 of 10 parts failed
    signoff: 0 of 27 parts failed

The grade's worst setup slack is +0.095 ns (`smp_valid` into `u_capture.cap_snap[15]`), its worst hold
slack +0.081 ns (fast corner, `u_hist1.data_q[18]` into the history macro's data pins), and its power on
the workload 29.15 mW against 23.31 mW for release 1.1 (runs `full-signoff-12` and `release-1.2`).
With the grade's run after the other two, as there, the whole `make signoff` took 223 minutes on this
machine: 43 minutes of layouts and views, 100 minutes for releases 1.0.1 and 1.1 side by side, 51 for the
grade and about 40 for the own checks of all three. The grade's run at the release bars took 75 minutes,
with the extra DRC deck of run `extra-drc-1.1-alone` beside it on one core for its first hour.

**Release 1.1 is commit 7510b50, signed off.** It is a metal-only ECO on the routed layout of release 1.0
(`eco/msr_top/rail_vias.tcl`, `make eco`): 1,607 via stacks tie the Metal1 rails under the Metal5 straps to
the grid at every TopMetal1 strap of their net, and the 2,046 signal nets in their way are routed again. No
pin or cell changes. In a fresh clone of commit 98f4a6f, `make signoff` built both layouts and ran both
sign-off configurations and every own check of each (run `full-signoff-9`, `runs/full-signoff-9.rst`):

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    signoff of release 1.0: 0 of 8 parts failed
    SIGNOFF PASS msr_top-eco: 32 passed; not applicable: levels, record
    signoff of the 1.1 ECO: 0 of 9 parts failed
    signoff: 0 of 17 parts failed

That run recorded the ECO's figures in `runs/signoff.csv`. Commit 7510b50 adds that record and documents.
In a fresh clone of it, `signoff run signoff/msr_top.eco.toml --release` ended `SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels` (run
`release-1.1`), and `make signoff` passed sign-off of the base layout and every own check of both (run
`full-signoff-10`). Its ECO sign-off run failed only on the planted faults, whose copies of the project
filled the disk while three runs went side by side; the release run, made again alone, caught all eleven
(`runs/release-1.1.rst`). Run `full-signoff-11`, `make signoff` in a fresh clone of commit 0eecc2c (release 1.1
with run records and one make target added), ended with both sign-off runs at SIGNOFF PASS (`msr_top`: 32
passed; `msr_top-eco`: 33 passed) and `signoff: 0 of 17 parts failed` (`runs/full-signoff-11.rst`).
The list of open items is `tb/pending` (it moved there from `signoff/pending` with the lock of the testbench), and it is empty. The ECO's own record is `runs/eco-rail-vias.rst`.

Earlier releases stay buildable: `make gds views` builds the layout of releases 1.0 and 1.0.1, which the ECO
starts from, and their commits rebuild them as they were.

- Release 1.0.1 is commit 3d0853b: the same layout with Liberty views that time each gate input on its own,
  as sign-off's timer does, which closed the one own check that failed in 1.0 (`runs/views-inputs-alone.rst`).
  `make signoff` in a fresh clone ended `SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels` and
  `signoff: 0 of 8 parts failed` (run `full-signoff-8`, `runs/full-signoff-8.rst`).
- Release 1.0 is commit 7f85ea2. Its `make signoff` ended with sign-off passing and the own check of the
  timing views failing on the `smp_valid` hold (runs `full-signoff-7` and `release-1.0`), so by the
  requirements' definition it was not signed off.

The tags `v1.0`, `v1.0.1`, `v1.1`, `v1.2`, `v1.3`, `v1.4`, `v1.5`, `v1.6` and `v1.7` name these commits in the checkout where they were made; a
clone of the branch alone does not carry them. The figures
below are from runs `lp17-signoff-1` and `lp17-signoff-1-faults` (layout of commit 35a5837, DEF 0ed4e13e,
own checks and findings' tests on the same layout) and `full-signoff-17` (clean clone of commit d7bb4bb) for release 1.7, from run `lp16-signoff-1` (layout of commit 405254f, DEF 25ca72fa, own checks on the same layout)
and `full-signoff-16` (clean clone of commit 3037d83) for release 1.6, from runs `lp-eco-signoff-1` (commit b11f756) and `full-signoff-15` (commit 9064ed3) for release 1.5, with
its own checks in the clean clone of `full-signoff-15` and the ECO's figures (spares, rerouted nets, slack
through the spares) from run `lp-eco-1` (commit 9a89d32), from run `g125-lp-signoff-1` for release 1.4 (layout of commit aac3f49, own checks on the same
layout), from run `lp-signoff-1` for release 1.3 (commit 11daf10, own checks in the same clone; the same
in `release-1.3`, commit db3b8d2, and in `full-signoff-13`, commit d469e73), from run
`full-signoff-12` for release 1.2 (the same in `release-1.2`, commit b64d4e9), from run
`full-signoff-9` for release 1.1 (the same in `release-1.1`), and from run `full-signoff-5` (`make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 3393662, `runs/full-signoff-5.rst`) for the layout of
releases 1.0 and 1.0.1, which rebuilds unchanged at both release commits and in run `full-signoff-9`.

| Target (requirements) | Release 1.0 and 1.0.1 | Release 1.1 | Release 1.2 (125 MHz grade) | Release 1.3 (low-power base) | Release 1.4 (125 MHz, low-power base) | Release 1.5 (functional ECO of 1.3) | Release 1.6 (merge and candidate fixes) | Release 1.7 (copies held by the stream) | State |
|---|---|---|---|---|---|---|---|---|---|
| core_clk 100 MHz (the grade 125 MHz) at the slow corner, 0.3 ns setup uncertainty, 5% OCV | worst setup slack +1.680 ns | +1.573 ns | +0.095 ns at 125 MHz (`smp_valid` into `u_capture.cap_snap[15]`); history reads +0.165 ns | +1.880 ns (history read, `u_hist2.u_macro` into `u_hist2.rd_data[27]`) | +0.118 ns at 125 MHz (history read, `u_hist0.u_macro` into `u_hist0.rd_data[25]`); the sample port keeps over 0.5 ns | +1.880 ns (history read, as 1.3); the spares' paths keep at least +3.043 ns | +1.275 ns (`u_csr.access_addr[6]` into `u_csr.rdata[13]`) | +1.236 ns (`u_merge_out.free_slot[6]` into `u_cand_mgr.slot_busy[94]`) | met |
| apb_clk 50 MHz, 0.6 ns setup uncertainty | within the slack above | same | within the slack above | within the slack above | within the slack above | within the slack above | within the slack above | within the slack above | met |
| Hold 50 ps, also at the fast corner | worst hold slack +0.074 ns over every corner and mode (fast corner) | same | +0.081 ns (fast corner, `u_hist1.data_q[18]` into its macro) | +0.076 ns (fast corner, `u_cand_mgr.g_slicer[0].g_entry[3].level_q[0]` into `g_slicer[0].u_slicer.member_beam_sel[0]`) | +0.078 ns (fast corner, `spare_16_4_flop` into the scan input of `u_merge_out.g_place[3].score_q[8]`) | +0.076 ns (fast corner, the path of 1.3); the spares' paths keep at least +0.370 ns | +0.073 ns (fast corner, `scan_in[5]` into a scan input in `u_cand_mgr`) | +0.065 ns (fast corner, shift mode, `u_cand0.data_q[22]` into its macro) | met |
| Modes func and shift | slack, sdc, constrained and exceptions pass in both | same | slack, sdc, constrained and exceptions pass in both | slack, sdc, constrained and exceptions pass in both | slack, sdc, constrained and exceptions pass in both | slack, sdc, constrained and exceptions pass in both | slack, sdc, constrained and exceptions pass in both | slack, sdc, constrained and exceptions pass in both | met |
| Port budgets 4.0, 4.5 and 10 ns | sdc 23 of 23 | same | sdc 23 of 23; the block keeps 4.0 and 3.5 ns of the 8.0 ns period behind the sample bus and the reply stream | sdc 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | met |
| core_clk insertion at most 2.7 ns, skew within 0.6 ns | sign-off 2.278 ns and 0.300 ns; own report at every sink, macros included, 2.206 and 0.421 ns at the slow corner | sign-off 2.276 and 0.309 ns; own report 2.209 and 0.425 ns at the slow corner | sign-off 2.430 and 0.315 ns; own report 2.436 and 0.568 ns at the slow corner (0.584 ns on the views' slow SPEF) | sign-off 2.337 and 0.217 ns; own report 2.275 and 0.361 ns at the slow corner, macros and spare flops included | sign-off 2.395 and 0.306 ns; own report 2.398 and 0.574 ns at the slow corner (0.584 ns on the views' slow SPEF), macros and spare flops included | sign-off 2.338 and 0.217 ns; own report 2.275 and 0.361 ns at the slow corner, as 1.3 | own report 2.265 and 0.366 ns at the slow corner over 13,992 sinks, macros and spare flops included | own report 2.145 and 0.360 ns at the slow corner over 14,382 sinks, macros and spare flops included; sign-off 2.204 and 0.216 ns | met |
| Port registers within 0.2 ns of their mean (our aim; sign-off allows 0.5) | 0.143 ns at the slow corner | same | 0.100 ns at the slow corner (own report) | 0.071 ns at the slow corner (own report), with the capture and reply data registers now gated | 0.089 ns at the slow corner (own report); sign-off 0.150 ns | 0.071 ns at the slow corner (own report) | 0.093 ns at the slow corner (own report); sign-off 0.074 ns | 0.083 ns at the slow corner (own report); sign-off 0.084 ns | met |
| At least 75% of flops behind clock gates | 88.5% (12,271 of 13,866) | same | 88.5% (12,271 of 13,866) | 97.1% (13,629 of 14,036, the 170 spare and enable flops included) | 97.1% (13,629 of 14,036, spare and enable flops included) | 97.1%, as 1.3 | 97.0% (13,649 of 14,066, spare and enable flops included) | 96.9% (14,006 of 14,456, spare and enable flops included) | met |
| Starting utilization 53% | 52.9%, frozen core 2,478.24 x 1,655.64 um, die 4,193,115 um2 (locked goal) | same | the same outline; the grade's netlist fills 53.0% of it | the same outline | the same outline | the same outline | the same outline | the same outline; release 1.7's cells start at 53.8% (floorplan check) | met |
| Static IR drop at most 3% per rail | VDD 1.51% (18.2 mV), VSS 1.55% (18.6 mV), fed at the assumed TopMetal2 crossings | VDD 0.053% (0.63 mV), VSS 0.030% (0.37 mV) | VDD 0.058% (0.70 mV), VSS 0.043% (0.52 mV) | VDD and VSS at most 0.028% (0.34 mV) | VDD 0.038% (0.45 mV), VSS 0.030% (0.36 mV) | VDD 0.028% (0.34 mV), VSS 0.022% (0.27 mV) | VDD 0.028% (0.33 mV), VSS 0.024% (0.29 mV) | VDD 0.028% (0.34 mV), VSS 0.029% (0.35 mV) | met |
| Metal1 rail from a via to the grid at most one TopMetal1 pitch (75.6 um; target of the 1.1 ECO) | 1,239.1 um on the rails under the Metal5 straps | 75.6 um | 75.6 um, with the stacks in the grid from the start | 75.6 um, with the stacks in the grid from the start | 75.6 um, with the stacks in the grid from the start | 75.6 um | 75.6 um, with the stacks in the grid from the start | 75.6 um, with the stacks in the grid from the start | met in 1.1 |
| Metal-only ECO: no cell added, removed, moved or resized |  | 0, 0, 0 and 0; 2,081 nets rerouted (2,046 in the way, 33 neighbours moved by the routers, VDD and VSS) | not an ECO | not an ECO | not an ECO | 0, 0, 0 and 0; 115 nets rerouted by sign-off's count (the ECO's 111 and 4 neighbours that the router moved) | not an ECO | not an ECO | met |
| Global route without overflow | 0 tracks | the incremental route of the 2,046 nets left 30 tracks of overflow after its first pass and cleared them by rerouting the nets around them; the global router accepts no overflow unless told to | 0 tracks | 18 tracks, one on each of 18 gcell edges beside the merge macro, with free tracks on each by the router's count; detailed routing starts from up to 20 and ends with no violation | 0 tracks, with a 40 um merge channel | the incremental route of the 111 changed nets leaves no congestion marker on them; the layout under them is 1.3's | 4 tracks beside the merge macro, as in 1.3; detailed routing ends with no violation | 1 track beside the merge macro; detailed routing ends with no violation | met in 1.0 to 1.2 and 1.4; 1.3, 1.6 and 1.7 start detailed routing with overflow (listed below) |
| Full scan | 8 chains, 7 on core_clk balanced within 0.1%, 1 on apb_clk (80 flops); all eight shifted in gate-level simulation | same chains, shifted again on the 1.1 netlist | the same 8 chains, shifted on the grade's netlist | the same 8 chains with the spare flops (1,993 and 1,994 flops on core_clk, 80 on apb_clk), all shifted | the same 8 chains with the spare flops, all shifted | the same 8 chains as 1.3, all shifted on the ECO's netlist | the same 8 chains with the spare flops (1,998 flops on each core_clk chain, 80 on apb_clk), all shifted | the same 8 chains with the spare flops (2,053 or 2,054 flops on each core_clk chain, 80 on apb_clk), all shifted | met |
| Decode within 1,200 cycles of the last chip | 921 cycles, worst isolated reply | same | 921 cycles, with the bench at 8.0 ns | 921 cycles | 921 cycles, with the bench at 8.0 ns | 921 cycles | 921 cycles | 921 cycles | met |
| No lost snapshots, no late copies | 0 and 0 | same | 0 and 0 at 8.0 ns | 0 and 0 | 0 and 0 at 8.0 ns | 0 and 0 | 0 and 0 | 0 and 0 | met |
| About 32,000 placed cells (architecture estimate); corrected plan 62,000 cells after synthesis and about 76,000 placed | 62,462 standard cells and 13,866 flops after synthesis, 76,259 placed | same | 62,667 standard cells and 13,866 flops after synthesis, 77,798 placed | 62,492 standard cells and 13,866 flops after synthesis, 79,521 placed with 1,490 spare-group cells | 62,475 standard cells and 13,866 flops after synthesis, 79,496 placed with the spare groups | 1.3's placed cells, 39 spares now in use; the reference netlist is 1.3's 62,492 cells and 25 for the fixes | 62,533 standard cells after synthesis, 80,037 placed without fill, tap and decap cells | 63,877 standard cells and 14,286 flops after synthesis, 80,781 placed without fill, tap and decap cells | estimate missed 2.4 times, plan corrected in the specification |
| Bench, coverage, mutants, faults | 12 runs pass; 98.6% of lines, 97.7% of branches; mutants 27 of 30 and 20 of 20; the review's 10 faults and the cap_snap fault all caught | same | 12 runs pass at 8.0 ns; 98.6% of lines, 97.7% of branches; mutants 27 of 30 and 20 of 20; the 11 faults caught | 12 runs pass; 98.6% of lines, 95.6% of branches; mutants 28 of 30 and 20 of 20; the 11 faults caught, 7 of them with patches of their own | 12 runs pass at 8.0 ns; 98.6% of lines, 95.6% of branches; mutants 28 of 30 and 20 of 20; the 11 faults caught | 12 runs pass; 98.4% of lines, 95.4% of branches; mutants 28 of 30 and 20 of 20; 13 faults caught, 6 re-cut for 1.5; both findings' tests pass and fail on 1.3 | 12 runs pass; 98.4% of lines, 95.5% of branches; mutants 28 of 30 and 20 of 20; 15 faults caught, 4 of them by the findings' tests, which pass | 12 runs pass; 98.3% of lines, 95.2% of branches; mutants 28 of 30 and 20 of 20; 20 faults caught, 9 of them by the findings' tests, which pass | met |
| Hand-off views agree with the routed block | 1.0.1: LEF and Liberty rebuilt equal (rebuilt 4 of 4); all 550 figures a corner within 1.4 ps (1.0 missed on the `smp_valid` hold by 38 ps) | the same for the 1.1 views; LEF unchanged from 1.0 | LEF equal to 1.1's in outline, pins and straps (`make check-drop-in`); LEF and Liberty rebuilt equal; all 550 figures a corner within 2.2 ps | LEF and Liberty rebuilt equal (rebuilt 4 of 4); all 550 figures a corner within 2.1 ps | LEF and Liberty rebuilt equal (rebuilt 4 of 4); all 550 figures a corner within 2.9 ps | LEF equal to 1.3's; LEF and Liberty rebuilt equal (rebuilt 4 of 4); views check 0 of 3 corners failed | LEF and Liberty rebuilt equal (rebuilt 4 of 4); all 550 figures a corner within 2.8 ps | LEF and Liberty rebuilt equal (rebuilt 4 of 4); all 550 figures a corner within 1.2 ps | met |
| Sign-off (`signoff run`), whole and at the release bars | SIGNOFF PASS: 32 passed, none open (`full-signoff-8`) | SIGNOFF PASS: 32 passed (`full-signoff-9`); SIGNOFF PASS at the release bars, 33 passed (`release-1.1`) | SIGNOFF PASS: 31 passed, record written (`full-signoff-12`); SIGNOFF PASS at the release bars, 32 passed (`release-1.2`) | SIGNOFF PASS: 31 passed, record written (`lp-signoff-1`); SIGNOFF PASS at the release bars, 32 passed (`release-1.3`) | SIGNOFF PASS: 31 passed, record written (`g125-lp-signoff-1`); SIGNOFF PASS at the release bars, 32 passed (`full-signoff-14`) | 31 passed and equiv failed on its first reference (`lp-eco-signoff-1`); SIGNOFF PASS at the release bars, 33 passed (`full-signoff-15`) | SIGNOFF PASS: 31 passed, record written (`lp16-signoff-1`); SIGNOFF PASS at the release bars, 32 passed (`full-signoff-16`) | SIGNOFF PARTIAL: 30 passed, record written, faults not run (`lp17-signoff-1`); faults 20 of 20 (`lp17-signoff-1-faults`); SIGNOFF PASS at the release bars, 31 passed, lock not applicable in the clone (`full-signoff-17`) | signed off |
| Drop-in for release 1.1: outline, pins, layers and TopMetal1 straps of its LEF (grade and 1.3) |  |  | `make check-drop-in`: 310 pins and 65 supply shapes equal; fails on a moved pin (`check-drop-in-test`) | `make check-drop-in`: 310 pins and 65 supply shapes equal | `make check-drop-in`: 310 pins and 65 supply shapes equal | `make check-drop-in`: 310 pins and 65 supply shapes equal | `make check-drop-in`: 310 pins and 65 supply shapes equal | `make check-drop-in`: 310 pins and 65 supply shapes equal | met |
| Power on the workload by class (clock network, sequential, combinational, macros, leakage): the grade at 125 MHz beside release 1.1's 23.31 mW; release 1.3 at most 18.6 mW; release 1.4 at most 22.5 mW |  | 23.31 mW | 29.15 mW at 125 MHz (typical corner): 9.82, 14.14, 4.86, 0.33, leakage within these | 17.42 mW at 100 MHz: 6.68, 6.59, 3.89, 0.27, 0.02; goal at most 18.6 mW (sign-off's goals check) | 20.74 mW at 125 MHz: 7.56, 8.17, 4.67, 0.33, 0.02; goal at most 22.5 mW (sign-off's goals check) | 17.42 mW at 100 MHz: 6.68, 6.59, 3.89, 0.27, 0.02; goal at most 18.6 mW (sign-off's goals check) | 17.24 mW at 100 MHz: 6.46, 6.62, 3.90, 0.27, 0.02; goal at most 18.6 mW (sign-off's goals check) | 16.89 mW at 100 MHz: 6.07, 6.68, 3.88, 0.27, 0.02; goal at most 18.6 mW (sign-off's goals check) | met for 1.3 to 1.7; reported for the grade |

The plan's cell estimate left out the candidate manager's entries, the merge's pending list and the CRC
unit's record buffer, and those three units hold 40% of the cells. The specification's Size section gives
the flops and cells of each unit from the last synthesis. Five beams in place of six would save only 5%
(run `num-beams`), and the history memory map serves six, so NUM_BEAMS stays 6. Sign-off's size check
against the locked 64,000 cells passes.

RTL freeze: the RTL of commit 2a6d338 was frozen, and its outline is a core of 2,478.24 x 1,655.64 um inside
a die of 2,498.40 x 1,678.32 um, fixed in the flow's settings and held by the locked limits. One change
followed, with the structure report as its reason: the APB bridge reads `apb_penable`, so that an access
phase that has had its `apb_pready` never starts the same access again (commit bbb35ec). The assertion on the
candidate slots (commit 1cd47ff) changes no gate: the netlist and the layout are byte-identical to run
`full-signoff-5`'s.

### Left out, and still open

Sign-off and our own checks do not cover these:

- The kit's extra DRC rules, which the whole run leaves out at this size, run in a configuration of their
  own. On the GDS of release 1.0 (`make signoff-extra-drc`, run `extra-drc`, `runs/extra-drc.rst`) and on
  the GDS of release 1.1 (`make eco-extra-drc`, run `extra-drc-1.1-alone`, `runs/extra-drc-1.1.rst`) they
  found no marker: 272 extra rules and 590 main ones, about three hours on one core for 1.0 and four and a
  half for 1.1. Two earlier attempts on the 1.1 GDS ran out of time beside other runs. On the 125 MHz grade's
  GDS, `make g125-extra-drc` found no marker either (run `extra-drc-g125`, `runs/extra-drc-g125.rst`, 284
  minutes on one core), and on release 1.3's GDS `make lp-extra-drc` found none (run `extra-drc-lp`,
  `runs/extra-drc-lp.rst`, 217 minutes on one core, commit d469e73). On release 1.4's GDS `make g125-lp-extra-drc` found none either
  (run `extra-drc-g125-lp`, `runs/extra-drc-g125-lp.rst`, 109 minutes on one core, layout of commit aac3f49), and
  on release 1.5's GDS `make lp-eco-extra-drc` found none (run `extra-drc-lp-eco`, `runs/extra-drc-lp-eco.rst`,
  114 minutes on one core, layout of commit 9a89d32, DEF 451a7590). On release 1.6's GDS (run `extra-drc-lp16`, layout
  of commit 405254f) the rules had not finished after four hours. On release 1.7's GDS `make lp-extra-drc` found no marker
  (run `extra-drc-lp17-2`, `runs/extra-drc-lp17.rst`, 261 minutes on one core, layout of commit 35a5837,
  DEF 0ed4e13e).
  The density rules are left to the top.
- The kit's density rules were not run. The block holds filler cells only and leaves density fill to the top.
- Glitch power is left out of the power figure (activity from a run without cell delays), and the inside of
  the SRAM macros is the kit's.
- Equivalence is proved in part. Three checks compare netlists, each in functional mode (`scan_en` and
  `scan_mode` at 0, scan outputs not compared). Sign-off's `equiv` proves the final netlist, which it writes
  from the routed layout, equal to the synthesized netlist in full: 101 of 101 outputs, the next state,
  clock and reset of 13,866 of 13,866 registers and 1,324 of 1,324 SRAM inputs, with no point undecided.
  Sign-off's `rtl` compares the same final netlist with the RTL. It proves the outputs, clocks, resets, SRAM
  inputs and 13,184 registers' next states; the other 682 of 43,023 compare points rest on 64 random runs of
  20,000 cycles with no difference. They are registers fed by arithmetic that synthesis rebuilt: the
  correlators' partial sums and scores (434), the lanes' products and magnitudes (217), the CRC unit's scores
  and syndrome (11), the slicers' confidences (12), four CSR read-data bits and four candidate-manager
  registers (`points.txt` of the check). In CI the equivalence checker proves the stitched netlist, after the
  scan swap and the first placement, equal to the RTL, with registers free and the SRAMs compared at their
  pins. So the final netlist equals the synthesized one by proof, and the RTL by proof everywhere but those
  682 points. The synthesized netlist itself is not compared with the RTL by a check of its own.
  (Figures of run `full-signoff-7`.)

Release 1.7: how long its runs take, and what is still open:

- `make signoff` builds and signs off release 1.7 alone: 123 minutes in run `full-signoff-17`, with CI and the extra DRC rules beside it. The layout and its views take about
  13 minutes, the sign-off run about 60 to 100 minutes on eight cores with its 20 faults, and the own checks
  and the findings' tests about 20.
- Release 1.7 starts detailed routing from a global route with 1 track of overflow beside the merge macro,
  where the block accepts none, for the cause that release 1.3 has (below); its detailed route ends with no
  violation.
- The held-stream cases beyond 65,536 snapshots are tested on the merge and candidate-manager units alone,
  since a case folder holds at most 65,536 snapshots, and those unit tests jump the epoch to reach 2^27 to
  2^29 snapshots. `held-copy-test` compares `MERGED` 2, which follows from the merge's send order; another
  order would move the count to `LATE_COPIES` with the ports still right. FR-1 is shown by a unit testbench
  that reads three internal signals of the candidate manager.
- An APB reset pulse shorter than one `apb_clk` cycle while a `COMMIT` waits for its flip made the next
  write complete without error and without effect in 3 of 41 release times in a scratch simulation; wider
  pulses lost nothing in 615 tries each. The interface specification gives no minimum width for
  `apb_rst_n`, and no project test covers such a pulse.
- CI meets the aim of 20 minutes with little to spare (19.4 minutes in run `ci-36` on 15 cores). On a machine
  with fewer cores its four jobs compete more, which has not been run.
- At this commit `make GRADE=g125-lp` builds release 1.7's RTL at 8.0 ns, which has not been laid out or
  signed off; release 1.4 is built at its own commit.

- Release 1.2 stays buildable as `make g125-layout`, and `make signoff-1.2` builds and signs it off alone.
  In a fresh clone of commit 9064ed3 its layout and views took 6 minutes (run `rebuild-15`, DEF sha256
  c02f4ddb unchanged, as in run `rebuild-14` at commit 5b7abeb); at commit 5b7abeb and `make signoff-1.2 SIGNOFF_CORES=8` then took 36 minutes, 30 of them the sign-off
  run (run `signoff-1.2-14`): `SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels` and
  `signoff-1.2: 0 of 10 parts failed`. Add `G125_SIGNOFF_FLAGS=--release` for the release bars.
- Release 1.1 stays buildable as `make eco`, and `make signoff-1.1` signs off releases 1.0.1 and 1.1 as
  `make signoff` did before release 1.3 (two runs side by side, about 100 minutes, and 30 minutes of own
  checks). At commit 9064ed3 `make gds eco-gds` rebuilt both layouts with their DEFs unchanged (sha256
  40cbd610 and a38b239d, run `rebuild-15`, as in `rebuild-14`); `make signoff-1.1` itself has not run since release 1.2. To sign
  off release 1.1 again: `make signoff-1.1` (add `SIGNOFF_FLAGS=--release` and `ECO_SIGNOFF_FLAGS=--release`
  for the release bars).

Open weaknesses, each with its reason:

- Release 1.3 starts detailed routing from a global route with up to 20 tracks of overflow (18 in its
  committed layout), where the block accepts none. The cause, found for release 1.4, is the gated trees of
  the merge unit's 16 pending places, whose registers lie on both sides of the merge macro and whose trees
  therefore cross its height in the 20 um channel (`runs/g125-lp-channel.rst`). Release 1.4 widens the
  channel to 40 um and routes without overflow; release 1.3 keeps its layout (DEF c11e633c), whose detailed
  route ends with no violation.
- In two-state simulation a gated register with an asynchronous reset takes its reset value only at its
  first gated edge when the reset is already low at time zero. In release 1.3 this leaves `cap_snap` at 0
  instead of all ones in the testbench's first reset, which no output shows because snapshot numbers are
  relative. Releases 1.6 and 1.7 are the same. The four-state runs and the silicon apply the reset, and the fault `cap_snap_not_reset` is
  caught by the four-state reset run as before.
- The spare clock gates of releases 1.3 to 1.7 take their enable from a flop behind the same gate whose data input is
  tied low, not from a tie cell: with the gate tied shut the timer reads the spare flops as unclocked, and
  the checks of the first placement fail on them. The gate shuts at the first clock edge at the latest.

- Release 1.4 meets its setup goal of +0.10 ns with +0.118 ns and the skew target with 0.574 ns in our
  clock report (0.584 ns on the views' slow SPEF), short of the aims of +0.15 ns and 0.55 ns. Both are set by
  the history macros' lead: a longer lead gives the slowest read (`u_hist0`) more setup and makes its macro
  an earlier sink by as much, and the routed history branches lie 0.08 ns apart, which the clock stage's
  placement estimate does not show (`runs/g125-lp-clock-schedule.rst`). Choosing the delay cells on the
  routed layout, by ECO, was not tried.
- The 125 MHz grade closes with little to spare: +0.095 ns of setup at the slow corner, and a skew of 0.568
  ns at every sink in our clock report (0.584 ns on the views' slow SPEF) against the target of 0.6 ns,
  because its history macros are clocked about 0.5 ns ahead of their capture registers, which are in turn
  clocked 0.1 ns late. The clock stage picks the macros' drivers from placement estimates, using only
  differences along a branch, which came out within 0.03 ns of the routed figures in seven layouts
  (`runs/g125-clock-schedule.rst`); a change elsewhere in the layout can still move them.

- In release 1.0 the Metal1 rails under the Metal5 straps (every 14th row) hang up to 1,239 um from one
  via and carry the worst drop, 1.55%. Release 1.1 mends this (`runs/eco-rail-vias.rst`).
- In the ECO the routers moved 33 signal nets that were not in the stacks' way, each by a track or a short
  jog, to clear the last overflow and markers; holding them did not stop it. The rerouted nets cost the worst setup path
  107 ps (+1.573 ns left) and move two figures of the slow Liberty view beyond the view check's margin
  against 1.0.1, on `scan_in[1]` (integration notes, Views).
- Two inputs of one gate that switch together, such as `smp_valid` and `smp_data[78]` at
  `sg13g2_a22oi_1` `_072199_`, are faster than any Liberty-based timer shows, by up to 38 ps on that path.
  Sign-off and the views read one input at a time; the top's hold uncertainty of 50 ps covers the
  difference (`runs/views-inputs-alone.rst`).
- Three mutants survive the mutation check in releases 1.0 to 1.2, and two in release 1.3. `cap_snap` never reset is invisible in two states, but the
  four-state reset run catches it, and it is planted as the fault `cap_snap_not_reset`. The two slot-table
  cases need more than 45 busy slots, which the design never has (specification, Candidates); an
  assertion beside the slot table checks that bound in every simulation run
  (`runs/bench-mutants-faults.rst`).
- The DR-2 fault is caught only in its core half; the bridge half needs real delays. R2-1's metastability
  hazard is not simulated, only its stage count.
- The twelve bench runs take 45 to 50 s inside sign-off on this machine, over the 40 s guide (34 s alone).
- The timing views turn the resets' `set_max_delay` bound into clock-referenced checks, which read up to
  0.20 ns more slack than the layout has. With over 6 ns of slack this does not bind.

## Hand-off

The views of release 1.7 come from `make lp-layout` into `build/msr_top_lp/views/`, and its LEF and
Liberty are committed in `views/lp/`. Those of releases 1.3, 1.4 and 1.5 come from the same targets at
their own commits (`make lp-layout`, `make g125-lp-layout` and `make lp-eco-views`), as do those of 1.6, and the LEF and Liberty
of 1.4 and 1.5 stay committed in `views/g125-lp/` and `views/lp-eco/`. The views of release 1.1 come from `make eco-views` into `build/msr_top-eco/views/`, and its LEF and Liberty
are committed in `views/eco/`; those of releases 1.0 and 1.0.1 from `make views`, as below, committed in
`views/`. Either target writes the merged GDS, a LEF abstract with antenna figures on every pin, Liberty for the slow, typical and fast corners (each
from a session with that corner alone), the netlist with and without supply pins, SPEF for each corner, a
stand-alone SDC for each mode, the clock report and the power-grid report with its drop map and the longest
stretch of any rail between vias to the grid (`make check-rail-gaps` judges it in release 1.1). Sign-off
holds the committed LEF and Liberty equal to the ones just built.
`make check-views` times the ports from each Liberty view against flat timing of the routed block and fails
beyond 10 ps or 1%. The integration notes (`doc/integration.rst`) give the pins, clock insertion, port
budgets, supply feed points, layer use, antenna figures, resets and scan chains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), integration notes, design review; generated tables in `doc/tables/` |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them; release 1.3's changed modules and its list in `rtl/lp/` |
| `model/` | bit-accurate reference model, its self-tests and the scenario generator |
| `tests/cases/` | generated scenarios that the testbench replays; the findings' case folders in `tests/cases/repeat/`, `tests/cases/late-copy/` and `tests/cases/sender-entry/`, while `make held-copy-test` generates its 2.5 MB folder into `build/findings/cases/held-copy/` |
| `tests/faults/` | the design review's faults, each a patch that undoes a fix and that the bench must catch; the low-power RTL's own patches, those of the findings among them, in `tests/faults/lp/`, and release 1.5's, cut against its patched copy, in `tests/faults/lp-eco/` |
| `tb/` | self-checking testbench `msr_tb` (12 runs), the list of open items `tb/pending`, and the unit testbenches of the candidate manager (two) and the merge with the findings' make rules (`tb/findings.mk`) |
| `constraints/` | SDC of the functional and scan shift modes, for msr_top and for the 125 MHz grade |
| `flow/` | layout flow: Tcl library, the block's stage scripts and the hand-off views; the grade's settings in `flow/msr_top_g125/`, release 1.3's settings, global placement stage and spare cells in `flow/msr_top_lp/`, release 1.4's settings, floorplan and global placement stages in `flow/msr_top_g125-lp/` |
| `eco/` | the ECO of release 1.1 on the routed database, and its make rules; release 1.5's patch of release 1.3's RTL, its ECO stage, the patch of the synthesized netlist, the lists of used spares and changed registers, the FR-1 unit testbench and the FR-2 case in `eco/msr_top_lp/`, with `eco/lp_eco.mk` and `eco/lp_eco_tests.mk`, which the Makefile no longer includes and which run at commit 9064ed3 |
| `views/` | committed LEF and Liberty views of release 1.0.1 (written by `make views`), of release 1.1 in `views/eco/` of the 125 MHz grade in `views/g125/`, of release 1.7 in `views/lp/` (releases 1.3's and 1.6's at their commits), of release 1.4 in `views/g125-lp/` and of release 1.5 in `views/lp-eco/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | own checks (floorplan, clock report, gated share, scan shift, timing views, targets), pictures and the documents' tables |
| `signoff/` | sign-off configurations (`msr_top`, `msr_top-eco`, `msr_top_g125`, `msr_top_lp`, `msr_top_g125-lp`, `msr_top_lp-eco`, and the extra DRC rules) and locked limits |
| `runs/` | run table (`runs.csv`), sign-off record (`signoff.csv`) and a record of each run that decided something |

## Building and testing

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, the OpenROAD flow platform at `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, Python 3 with NumPy, the tools listed in `tools/README.rst`, and the installed sign-off
command `signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests and an elaboration check of the beam count (5 and 6 pass, 4 and 7 stop), then
four jobs side by side:

- `signoff run --only lock,design,bench,coverage,mutants` of release 1.0, followed by the bench at the 125
  MHz grade's period (`--only design,bench` of `msr_top_g125`)
- `--only design,bench,coverage,mutants` of release 1.7 (`msr_top_lp`)
- the seven tests of the findings (`make findings-tests`)
- for release 1.0 and for release 1.7, synthesis with the layout through placement, its checks in both
  modes, an equivalence proof of the stitched netlist against the RTL, `signoff run --early` on the stitched
  layout and the floorplan and scan check (also shown to fail on a flipped macro)

In a clean clone of commit ba0f925 with an empty HOME, `.ci/run` passed (`ci: 6 passed, 0 failed`) in 19.4
minutes on 15 cores with nothing beside it (run `ci-36`), and at commit ba3e0f3 in 20.5 minutes with the
extra DRC rules on one core beside it (run `ci-35`). The two mutation runs, about 18 minutes each side by
side, set the time. With the jobs one after the other it took 40.6 minutes at commit 907e6e2 (run `ci-34`).
Other targets:

| Target | Does |
|---|---|
| `make bench-all` | the twelve testbench runs in Verilator (`make bench-workload` for one) |
| `make bench4-all` | the same runs in the four-state simulator |
| `make synth`, `make place` | synthesis, and the layout through detailed placement with timing reports |
| `make gds` | the layout to the merged GDS |
| `make views` | the hand-off views (`make views-update` copies the LEF and Liberty into `views/`) |
| `make check-views` | the timing views against flat timing of the routed block (`check-views-test` shows it failing on an altered view) |
| `make signoff` | the flow to GDS and the views of release 1.7, its sign-off run, our own checks of the layout (clock report, gated share, scan shift through all eight chains, floorplan, the other targets, the four-state reset run, the timing views, the rail gaps, the drop-in check and the spare cells) and the seven tests of the findings; `LP_SIGNOFF_FLAGS` passes flags such as `--record` or `--release` |
| `make fr1-test`, `make epoch-test`, `make fr2-test`, `make repeat-test`, `make held-copy-test`, `make sender-entry-test`, `make merge-age-test`, `make findings-tests` | the tests of findings FR-1 to FR-3 and RV-1 on release 1.7's RTL (specification, section Tests of the findings), and all seven |
| `make signoff-1.2` | the same for the 125 MHz grade of release 1.2 alone (`G125_SIGNOFF_FLAGS`) |
| `make signoff-1.1` | the same for release 1.0.1 and its 1.1 ECO (`SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS`), as `make signoff` did before release 1.3 |
| `make eco`, `make eco-views` | the ECO of release 1.1 on the routed 1.0 database, and its GDS and views (`make eco-views-update` copies its LEF and Liberty into `views/eco/`) |
| `make GRADE=g125 ...` | any layout target for the 125 MHz grade, in `build/msr_top_g125/` (`make g125-layout` builds its GDS and views, `make GRADE=g125 views-update` copies its LEF and Liberty into `views/g125/`) |
| `make GRADE=g125-lp ...` | any layout target for the 125 MHz grade of the low-power RTL, in `build/msr_top_g125-lp/` from `rtl/lp/files.f`; at commit 5b7abeb this is release 1.4, and at later commits it builds the current low-power RTL (release 1.7's) at 8.0 ns, which has not been laid out or signed off |
| `make GRADE=lp ...` | any layout target for release 1.7, in `build/msr_top_lp/` from `rtl/lp/files.f` (`make lp-layout` builds its GDS and views, `make GRADE=lp views-update` copies its LEF and Liberty into `views/lp/`, `make GRADE=lp check-spares` lists its spare cells and `check-spares-test` shows that check failing) |
| `make power-breakdown RUN=NAME` | the power of a sign-off run's layout by class, unit, clock gate and register (`SIGNOFF_RUN`, `BREAKDOWN_DEF`; `power-breakdown-test` shows it failing on spoiled inputs) |
| `make check-drop-in` | a layout's LEF against release 1.1's: outline, pins, layers and TopMetal1 straps (`check-drop-in-test` shows it failing on a moved pin) |
| `make timing-classes` | the endpoints of a stage within 0.5 ns of failing at 8.0 ns, by path class (`CLASS_STAGE=place` with ideal clocks, `clock` or `groute` with the built tree, or `final`) |
| `make signoff-extra-drc`, `make eco-extra-drc`, `make g125-extra-drc`, `make lp-extra-drc` | the kit's extra DRC rules on the routed GDS of release 1.0, of the 1.1 ECO, of the 125 MHz grade and of release 1.7 (on one core: about three hours for 1.0, four and a half to five for 1.1 and the grade, two to four for the low-power layouts) |
| `make picture`, `make unit-picture` | the layout picture above, and the specification's picture by unit |
| `make unit-table RUN=NAME`, `make pin-table RUN=NAME` | the specification's table of cells by unit and the integration notes' pin tables, from run NAME's layout |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` (`--set repeat`, `--set late-copy` and `--set sender-entry` the case folders of the findings' tests in `tests/cases/`, `--set held-copy` the one that `make held-copy-test` writes into `build/findings/cases/`, `--set lp-eco` release 1.5's FR-2 case in `eco/msr_top_lp/cases/`) |

Build results go to `build/`, which is best a link to a cache folder outside the checkout.
