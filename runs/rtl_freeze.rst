RTL freeze
==========

The RTL of both levels is frozen at commit 9fa8ef4, the last commit that
changed ``rtl/``, ``design.json`` or ``designs/``. The frozen sources are the
tree ``rtl/`` with git object 6235103e023496a214330cba89b3f8da849177c0 and
``design.json`` with object 23795cfbb5617331f69e7a754ad66e309e70b112; ``git
rev-parse HEAD:rtl`` shows whether a later commit still holds them. From here
on a change to the RTL needs a reason from a report, a review or a failing
test, named in its commit message and in a record under ``runs/``.

The freeze rests on these runs:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - lines and branches covered, slice
     - 98.9%, 98.2%
     - ``runs/hn_slice_signoff_2.rst``
   * - lines and branches covered, top
     - see ``runs/mastic_hn_signoff_2.rst``
     - top sign-off run 2
   * - bench runs on RTL and on both final netlists
     - all pass
     - both sign-off runs
   * - synthesized content
     - slice 27,837 cells (4,229 um2), top 24,002 cells (3,768 um2)
     - synthesis at 0f8c9a3, same RTL
   * - outline at 52%
     - L of 823.99 x 430.38 um with a 405.97 x 262.17 um notch, 248,193 um2
     - ``make outline``, specification, Area and floorplan

No run after the last RTL change called for another. The one listed weakness
of the bench stays: the sustained workload run holds about ten pending entries
per slice, so it does not reach the depth of 32 at its sizing point
(``runs/synthesis.rst``).

That weakness is closed without an RTL change. The workload run now holds
one-sharer upgrades alone over its window, reaches 29 open requests in a
slice at depth 32 with 1000 requests per 1000 cycles, and a depth-24 copy
falls to 838 (``runs/throughput_1.rst``).
