Extra draws of the sign-off deck, run 2: the release top layout
===============================================================

The release build (``runs/release_1_0.rst``, commit 961f2c7) rebuilt the top
with a new layout (top DEF ``1e4caa89…``), so the top's extra draws of
``runs/drc_draws_1.rst`` no longer covered it. The slice's layout did not
change (DEF ``3320bb8b…``), and its five clean draws of that record stand.

The two extra draws ran on the release build folder, with ``--only drc`` and
a folder of their own each, side by side. A power run and the IR retry of
``runs/power_trace_1.rst`` and ``runs/release_1_0.rst``, and one bench build
of ``runs/mutants_3.rst``, shared the machine with them at one thread each,
and the mutant runs of ``runs/mutants_3.rst`` joined in the last twenty
minutes of ``--seed 2``:

.. code-block:: text

   signoff run signoff/mastic_hn.toml -j 8 --only drc --seed 1 --out DRAWS/top_drc_s1
   signoff run signoff/mastic_hn.toml -j 6 --only drc --seed 2 --out DRAWS/top_drc_s2

Both used the command's version 1.6d, as the release run did.
``scripts/drc_windows.py`` lists the windows of each draw from the window
files that the deck read, and counts those that no earlier draw held. The
first row is the release run's own draw.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock-rule markers
     - windows
     - different extents
     - extents new to the draws
     - wall time (s)
   * - release run (default)
     - pass
     - 0
     - 548,387
     - 731
     - 614
     - 614
     - 5,346
   * - ``--seed 1``
     - pass
     - 0
     - 565,720
     - 731
     - 625
     - 344
     - 6,155
   * - ``--seed 2``
     - pass
     - 0
     - 558,138
     - 731
     - 616
     - 273
     - 7,466

As in run 1, 106 to 117 windows of each draw share their extents with
another, and are counted once, so the three draws covered at least 1,231 of
the 3,652 windows of the release top (33.7%). The windows that no draw held
were not checked. No draw found a marker in a judged rule, so nothing needed
a fix.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py base=RELEASE/signoff/mastic_hn s1=DRAWS/top_drc_s1 s2=DRAWS/top_drc_s2 --total 3652 --jobs 4

   base: drc pass, 0 violations, 548387 markers of stock rules; 731 windows with 614 different extents (117 share theirs), 614 not in an earlier draw
   s1: drc pass, 0 violations, 565720 markers of stock rules; 731 windows with 625 different extents (106 share theirs), 344 not in an earlier draw
   s2: drc pass, 0 violations, 558138 markers of stock rules; 731 windows with 616 different extents (115 share theirs), 273 not in an earlier draw
   together: 1231 different extents of 3652 windows (33.7%); windows that share an extent count once, so this is a lower bound where any do
