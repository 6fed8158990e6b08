Extra draws of the sign-off deck, run 1
=======================================

The sign-off command runs its deck on a sample of windows of each die, 52 of
the slice's 260 and 731 of the top's 3,652, and ``--seed`` draws another
sample. The extra draws ran on the layouts of the top's sign-off run 3
(commit 5a9ff25), which the release build reproduced to the byte (slice DEF
``3320bb8b…``, top DEF ``095ce865…``), with ``--only drc`` and a folder of
their own each, beside the other work:

.. code-block:: text

   signoff run signoff/hn_slice.toml --only drc --seed N -j 2 --out DRAWS/slice_drc_sN    N = 1 to 4
   signoff run signoff/mastic_hn.toml --only drc --seed N -j 4 --out DRAWS/top_drc_sN     N = 1, 2

``scripts/drc_windows.py`` lists the windows of each draw from the window
files that the deck read, and counts those that no earlier draw held. The
first row of each level is the draw of the whole sign-off run.

Slice
-----

Every draw passed with no marker in a judged rule. The markers of the rules
that stock blocks also break are not judged by the command, and are counted
for reference.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock-rule markers
     - windows
     - windows new to the draws
     - wall time (s)
   * - run 3 (default)
     - pass
     - 0
     - 43,921
     - 52
     - 52
     -
   * - ``--seed 1``
     - pass
     - 0
     - 42,826
     - 52
     - 27
     - 3,183
   * - ``--seed 2``
     - pass
     - 0
     - 45,367
     - 52
     - 14
     - 4,911
   * - ``--seed 3``
     - pass
     - 0
     - 44,213
     - 52
     - 11
     - 4,801
   * - ``--seed 4``
     - pass
     - 0
     - 45,214
     - 52
     - 6
     - 4,747

Together the five draws covered 110 of the 260 windows (42.3%). Each new
draw added fewer windows than a uniform draw would, so the command's sample
is not uniform over the die; the windows it never drew were not checked.

Top
---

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
   * - run 3 (default)
     - pass
     - 0
     - 549,634
     - 731
     - 615
     - 615
     - 3,994
   * - ``--seed 1``
     - pass
     - 0
     - 562,240
     - 731
     - 624
     - 344
     - 14,592
   * - ``--seed 2``
     - pass
     - 0
     - 555,886
     - 731
     - 615
     - 269
     - 14,613

At the top, 107 to 116 windows of each draw share their extents with
another, as a window does whose layers are all kept unclipped in its file.
Those are counted once, so the three draws covered at least 1,228 of the
3,652 windows (33.6%). The two extra draws ran at four threads each beside
other runs, hence their wall time.

No draw of either level found a marker in a judged rule, so nothing needed a
fix.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py base=RUN3/hn_slice s1=DRAWS/slice_drc_s1 ... --total 260 --jobs 4
   $PYTHON_EXE scripts/drc_windows.py base=RUN3/mastic_hn s1=DRAWS/top_drc_s1 s2=DRAWS/top_drc_s2 --total 3652 --jobs 4
