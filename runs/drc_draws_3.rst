Deck draws on the ECO'd slice
=============================

The sign-off command's deck checks a sample of 52 of the slice's 260
windows in each run. Beside the release run of 1.1, two more draws ran on
the work build's ECO'd slice, whose GDS equals the release build's to the
byte (``runs/release_1_1.rst``):

.. code-block:: text

   signoff run signoff/hn_slice_1_1.toml --only drc --seed N -j 3 --out build/r1_1/signoff/drc-slice-sN    N = 1, 2

``scripts/drc_windows.py --total 260`` over the three draws:

.. code-block:: text

   default: drc pass, 0 violations, 44138 markers of stock rules; 52 windows with 52 different extents (0 share theirs), 52 not in an earlier draw
   seed1: drc pass, 0 violations, 43007 markers of stock rules; 52 windows with 52 different extents (0 share theirs), 27 not in an earlier draw
   seed2: drc pass, 0 violations, 45469 markers of stock rules; 52 windows with 52 different extents (0 share theirs), 14 not in an earlier draw
   together: 93 different extents of 260 windows (35.8%); windows that share an extent count once, so this is a lower bound where any do

Each draw passed with no marker in a judged rule, in 901 s and 980 s. The
markers of the rules that stock blocks also break are not judged by the
command and are counted for reference. The windows that no draw held, 167
of 260, were not checked; the top with the ECO'd slice had only the default
draw of its sign-off run (731 of 3,652 windows).

Two draws of the top with the ECO'd slice (``signoff run
signoff/mastic_hn_1_1.toml --only drc --seed N -j 4``, N = 1 and 2) were
started beside the confirmation run of ``runs/release_1_1.rst``. After 54
minutes they had finished 233 and 240 of their 731 windows, with
no verdict, and were stopped so that the confirmation run could end before
the hand-in; they count for nothing.
