Release 1.4: global route without overflow
==========================================

Run ``g125-lp-channel``: stages ``floorplan`` to ``groute`` of release 1.4 with three channel widths, on the
work tree of commit f7e7a7c with the release 1.4 settings (the 20 um layout is run ``g125-lp-first-timing``,
the others ``g125-lp-channel-30`` and ``g125-lp-channel-40`` in the run table), then to ``final`` with the
last of them (commit aac3f49).

Cause
-----

The first layout of release 1.4 (run ``g125-lp-first-timing``), in the floorplan of release 1.3, ended
global routing with 19 tracks of overflow, under 1.3's allowance of 20. Sixteen of them were single tracks
on the vertical edges of the 20 um channel east of the merge macro (x = 2,469.6 to 2,484.0 um, y = 777.6 to
892.8 um, the macro's whole height), each with 24 nets on 23 tracks, and three were on one edge at the
macro's north-west corner, 12 nets on 9 tracks (the router's report lines are in the tools' log excerpt of
this run).

Half of the 24 nets on each channel edge were clock nets, the roots of the gated trees of the merge unit's
pending places (``u_merge_out.g_place[*].u_place_gate``). Each of the 16 places holds 68 registers, and
the placer puts them on both sides of the macro, by their readers: address, score and flips south, next to
the merge table's compare and the sender; entry, last snapshot, slot, beam and age north, next to the
list control. Tracing each gate's tree through its buffers gave 33 to 35 registers on each side. Release
1.1 clocked these registers from ungated branches, whose clusters stay on one side. Release 1.3 put each
place behind a gate of its own, so each place's tree now crosses the macro's height, and it does so in the
channel beside the registers. The spare groups stand outside the macro keep-outs and none is in the
channel, the reply pins lie below the macro, and the track reserves are release 1.3's, so none of these
adds to the channel.

Fix
---

Release 1.4 widens the channel, in its own settings (``merge_east_channel``) and floorplan script, and
leaves the gates, the RTL and the block's floorplan as they are.

* A channel of 30 um with a placement blockage over the rows beyond the macro's 20 um keep-out stopped the
  power grid stage: the rows left in the last 10 um are a gap that the grid cannot reach on Metal1. Those rows are now taken
  out in the floorplan (43 rows), and with that the route ended with one track of overflow, at the
  channel's north end (x = 2,484.0 to 2,491.2 um).
* A channel of 40 um ended global routing with none, the corner edge included, and the release's limit is
  now 0 (``route_overflow_limit``). Detailed routing ended with no violation.

The macro moved 20 um west. The floorplan check now holds the channel at 20 um or more, since releases
1.0 to 1.3 keep 20 um.

.. list-table::
   :header-rows: 1

   * -
     - 20 um (release 1.3's)
     - 30 um
     - 40 um
   * - global route overflow (tracks)
     - 19
     - 1
     - 0
   * - worst setup slack at global route, slow corner (ns)
     - 0.144
     - 0.115
     - 0.079
   * - spare groups
     - 162
     - 162
     - 162

The slacks at global route are the router's estimate, which reads setup worse than the extracted layout.
With the 40 um channel, sign-off's timing on the routed layout (run ``g125-lp-signoff-1``) gives +0.118 ns
at the slow corner, on a history read. The routed figures of the two narrower channels were not measured.
