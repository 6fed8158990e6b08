The top's power at the BIST peak, traced
========================================

The top's sign-off power rose from 313.2 mW (sign-off run 3 and the first
candidate) to 332.9 mW in the release build (``runs/release_1_0.rst``). Two
things changed between those runs: the top's layout (new slice views with a
margin, port hold margins in repair) and the bench, whose merge before the
release (the commits from 3b46003 to 850f3ca) drives noise on every idle flit
bus, since only the valid bit qualifies a flit (``tb/mastic_hn_tb.sv``, clock
engine). The power check's workload is ``test=mbist`` of that bench.

Run
---

One more power run separates the two: the release layout, with the bench of
39b45d2 (the last commit before the merge).

.. code-block:: text

   git worktree add --detach PW 961f2c7
   cd PW && git checkout 39b45d2 -- tb
   ln -s RELEASE_BUILD build          # the release build folder, read only
   signoff run signoff/mastic_hn.toml -j 1 --only power --out OUT

It passed (4 of 4 items, 1,100 s). Each slice copy counts with its own run's
39.56 mW in both runs of the release layout.

.. list-table:: Sign-off power at the BIST peak (mW)
   :header-rows: 1

   * - run
     - layout
     - bench
     - power
     - slices (8 copies)
     - the top's own cells
   * - sign-off run 3, first candidate
     - before the release
     - 39b45d2 or earlier
     - 313.2
     - 300.6 (37.57 each)
     - 12.65
   * - this run
     - release
     - 39b45d2
     - 329.2
     - 316.5 (39.56 each)
     - 12.70
   * - release build
     - release
     - 961f2c7
     - 332.9
     - 316.5 (39.56 each)
     - 16.42

The slices' 39.56 mW against 37.57 mW come from the bench as well: the slice's
layout is the same in both (DEF ``3320bb8b…``), and only its sign-off
workload run changed. The slice's rise lies in its input side (the largest
per-instance rises are ``u_intake.head_flit`` and ``lane_flit`` registers
and the buffers ahead of them, from ``power/instances.tsv`` of both slice
runs).

Of the 19.7 mW, the new layout accounts for 0.05 mW (12.65 to 12.70 mW in
the top's own cells), and the bench for the rest: 15.9 mW in the eight slice
copies and 3.7 mW in the top's own cells. Per instance, 2.8 of the top's
3.7 mW lie in the slew and timing repair buffers (``load_slew*`` and
``rebuffer*``) that carry the flit buses across the die, and 3.3 of it lie
outside every submodule, where those buffers stand.

The release figure of 332.9 mW is the one that sign-off judges and that the
IR checks use: it counts a toggling idle bus, which an agent may drive, and is
the higher of the two.
