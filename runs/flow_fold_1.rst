Stage scripts shared by both levels, run 1
==========================================

The clock tree, routing and finishing of ``hn_slice`` and of the top
``mastic_hn`` used to run from two sets of scripts that repeated each other.
From commit a6541b8 on, ``flow/3_cts.tcl``, ``flow/4_route.tcl`` and
``flow/5_finish.tcl`` serve both levels. The setting ``top_level`` in each
level's ``settings.tcl`` selects the work that only one level does:

.. list-table::
   :header-rows: 1

   * - stage
     - slice only
     - top only
   * - clock tree
     - input port buffers, memory clock pins held out of the tree and given
       buffers of their own after it
     - register clock check, clock balance figures, latency report
   * - routing
     - plain global route
     - global route past congestion with its overflow limit, buffers on bare
       inputs, timing reports after repair on global routes
   * - finishing
     - wiring check, parasitics read once for both corners
     - macro check, parasitics read per corner, clock balance, hold and
       latency reports

The skew reports take ``clock_report_options``, which holds
``-include_internal_latency`` at the top and nothing in the slice. The
slice's memory clock handling moved into procedures in
``flow/hn_slice/backend.tcl``. The slice's timing views are read by
``read_corner_libraries``, after the cells of both corners, in the order the
top's scripts used. The make rules of the three stages are written once for
both levels, and each stamp covers the stage script, ``load.tcl``,
``scan.tcl``, ``checks.tcl``, ``backend.tcl``, every script in the level's
own folder and, at the top, the slice's SS and FF views. Every command and
argument given to the router is the same as before for each level.

Run
---

The build folder was a copy of the full build made at commit 5a9ff25, whose
stage scripts equal those of the parent of a6541b8. Its routed and final
DEFs, final netlists, parasitics, slice views and GDS were hashed with
sha256sum first. Then the two levels were built one after the other, with
the router at 8 threads:

.. code-block:: text

   make final-hn_slice gds-hn_slice views-hn_slice
   make final-mastic_hn gds-mastic_hn

The new scripts in each level's folder changed every stamp of that level,
so all five stages of both levels were redone, floorplan and placement
included. One more make call with all five targets afterwards redid nothing.

.. list-table::
   :header-rows: 1

   * - step
     - hn_slice (s)
     - mastic_hn (s)
   * - floorplan
     - 7
     - 4
   * - placement
     - 33
     - 34
   * - clock tree
     - 34
     - 36
   * - routing
     - 86
     - 63
   * - finishing
     - 14
     - 22
   * - GDS
     - 12
     - 54
   * - slice views, three corners
     - 29
     -
   * - whole make call
     - 216
     - 217

Results
-------

Every DEF, both final netlists, both parasitics files and the slice's
abstract and timing views came out byte-identical. So did the stage figures
and every report in ``pnr/reports`` of both levels. The stage logs are the
same line for line once the lines with run times and the build folder's path
are taken out.

The GDS files differ from the earlier ones in bytes, because the stream
writer puts the date into the header of the library and of every cell. With
those date fields zeroed by a short script outside the repository, the top's
GDS hashes to ``df540867c28880b44f86385ab21c1eb06efe449e001c1b3a9394e29bcd3e8066``
before and after. The slice's GDS in the copied folder was older than its
final DEF (12:46 against 13:04), so make streamed it again, and the earlier
file was overwritten before its dates could be zeroed. Only its byte checksum
is known from before. A second stream of the new final DEF gave the same
dateless hash as the new file
(``01aa461d896f36bb5988fa4d4f483ccc5e5634d6274992c1c0b95f3fe5ab915b``).

.. list-table::
   :header-rows: 1

   * - file in the build folder
     - sha256 before
     - sha256 after
   * - ``hn_slice/pnr/1_floorplan.def``
     - ``95a5ab50a366b0ed0d1ae447ffeb923eec87fe47e85559ce64be207a84030a07``
     - ``95a5ab50a366b0ed0d1ae447ffeb923eec87fe47e85559ce64be207a84030a07``
   * - ``hn_slice/pnr/2_place.def``
     - ``35ab5a8ab9b196de0886630ddae3db9af6d8befc2d72c836495b8604bc762a9d``
     - ``35ab5a8ab9b196de0886630ddae3db9af6d8befc2d72c836495b8604bc762a9d``
   * - ``hn_slice/pnr/3_cts.def``
     - ``4763a94e5e76657aa9201dbfd9108c8849bd3c0fc9961bceb741f0faea74c91b``
     - ``4763a94e5e76657aa9201dbfd9108c8849bd3c0fc9961bceb741f0faea74c91b``
   * - ``hn_slice/pnr/4_route.def``
     - ``4ac4d329cc22c592df4c6b085817f3f57bf1dadcd6f4d56299387fa0d8900a37``
     - ``4ac4d329cc22c592df4c6b085817f3f57bf1dadcd6f4d56299387fa0d8900a37``
   * - ``hn_slice/pnr/2_place.v``
     - ``4f21a32b4f2b9ad85d573a68d0a3aa14566c111133673a4a3ddf51b7a7208ee1``
     - ``4f21a32b4f2b9ad85d573a68d0a3aa14566c111133673a4a3ddf51b7a7208ee1``
   * - ``hn_slice/final/final.def``
     - ``3320bb8b98c374a73739e6f3644f47534b4914ff32689e3fa208fbe5ddac95cd``
     - ``3320bb8b98c374a73739e6f3644f47534b4914ff32689e3fa208fbe5ddac95cd``
   * - ``hn_slice/final/final.v``
     - ``ebffbcc3a0efe0bdeafdd0dad5e0bb35ae367611cb7df9d29603f06ee0f5cc3c``
     - ``ebffbcc3a0efe0bdeafdd0dad5e0bb35ae367611cb7df9d29603f06ee0f5cc3c``
   * - ``hn_slice/final/final.spef``
     - ``0a1d7945113c8efb77c8e792b672fea1dc64af41c86d13283b8881f4bbc02d59``
     - ``0a1d7945113c8efb77c8e792b672fea1dc64af41c86d13283b8881f4bbc02d59``
   * - ``hn_slice/final/final.gds``
     - ``06eee07cd21a80de25a4e26148dc57fabf4414366a5344ee35f466fc52a1cea8``
     - ``9125260ee7b01a1cc3cc4a8e1415636a5ddfb056092ccd8860dd9a3243a3cf9f``
   * - ``hn_slice/views/hn_slice.lef``
     - ``b25ad29ac49fc475c505e487ffeaecb4594971c46360a24dee5784a73a52c865``
     - ``b25ad29ac49fc475c505e487ffeaecb4594971c46360a24dee5784a73a52c865``
   * - ``hn_slice/views/hn_slice_FF.lib``
     - ``899fc15c85829b8f34551bda90900d16a82eea8c2d9dc5a2c1222bd98682f645``
     - ``899fc15c85829b8f34551bda90900d16a82eea8c2d9dc5a2c1222bd98682f645``
   * - ``hn_slice/views/hn_slice_SS.lib``
     - ``f47d34e9f4cc96cf8b856d117908f2a8662d622c6b3bd166235dd8baecaf8cfe``
     - ``f47d34e9f4cc96cf8b856d117908f2a8662d622c6b3bd166235dd8baecaf8cfe``
   * - ``hn_slice/views/hn_slice_TT.lib``
     - ``e668c5fe9203f27881a8eed615f860074caa25e5f3ce693be48a9b03d2153719``
     - ``e668c5fe9203f27881a8eed615f860074caa25e5f3ce693be48a9b03d2153719``
   * - ``mastic_hn/pnr/1_floorplan.def``
     - ``b4baa8b8cfc9eecb448cdd1b018a247a1bfcbb1c038171be09c22137fe4e3014``
     - ``b4baa8b8cfc9eecb448cdd1b018a247a1bfcbb1c038171be09c22137fe4e3014``
   * - ``mastic_hn/pnr/2_place.def``
     - ``9a03ff4f01f169f56772059fe574fc72303eb00e9eeac8e18c2874b765ceca7c``
     - ``9a03ff4f01f169f56772059fe574fc72303eb00e9eeac8e18c2874b765ceca7c``
   * - ``mastic_hn/pnr/3_cts.def``
     - ``4fbdb7d0fccbc27570a11bdb0c54a25f86cce8ba757d93deb81de0adbc55aba3``
     - ``4fbdb7d0fccbc27570a11bdb0c54a25f86cce8ba757d93deb81de0adbc55aba3``
   * - ``mastic_hn/pnr/4_route.def``
     - ``ee75b20cee9ed323ff21c6daaae4e87005c814cace18b9e1e6d9f66ead09ba1a``
     - ``ee75b20cee9ed323ff21c6daaae4e87005c814cace18b9e1e6d9f66ead09ba1a``
   * - ``mastic_hn/pnr/2_place.v``
     - ``4ce95764540486341ce3a172602d31a2e138189d75bfa1d83d0153b6736797e7``
     - ``4ce95764540486341ce3a172602d31a2e138189d75bfa1d83d0153b6736797e7``
   * - ``mastic_hn/final/final.def``
     - ``095ce8652ee93cde042d3aa84bca3e58db1da81c518f9f0d82effbc6814e7bdd``
     - ``095ce8652ee93cde042d3aa84bca3e58db1da81c518f9f0d82effbc6814e7bdd``
   * - ``mastic_hn/final/final.v``
     - ``e5e14923a0559258b6b3169637f9a6e251ba1c591ef97eb89a6ac242cf48def1``
     - ``e5e14923a0559258b6b3169637f9a6e251ba1c591ef97eb89a6ac242cf48def1``
   * - ``mastic_hn/final/final.spef``
     - ``d91497b6560e5f29c73a72b78cc302b2a2db8df406ec8fc7eb3c8cefe47a5e07``
     - ``d91497b6560e5f29c73a72b78cc302b2a2db8df406ec8fc7eb3c8cefe47a5e07``
   * - ``mastic_hn/final/final.gds``
     - ``2b7d96048775ceba0a94a727d9d1aaee10b3dcf25c838437eae46ce94fbb1608``
     - ``81b17f17d1f9bc7b987d0fa2fff00414cf73688f3c31ab7dffd59d649960ab7c``

Sign-off, the equivalence check and the project's own checks were not run
again, since none of their inputs changed apart from the GDS dates.

Wiring check as a hook
----------------------

The slice's finishing stage called the router's own ``check_wiring``, which
now stands in a hook under ``tools/`` (``PNR_WIRING_HOOK``) and is sourced by
``flow/5_finish.tcl``. The slice's finishing stage was run again in the same
folder at commit 9bddfe0 with the hook (``make final-hn_slice``). The check
printed ``check wiring: PASS no open, dead end or ring``, and the final DEF,
netlist and SPEF hashed as in the table above (``3320bb8b…``, ``ebffbcc3…``,
``0a1d7945…``).
