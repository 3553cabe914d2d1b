Functional ECO of release 1.4: CTRL.wc_off
==========================================

Release 1.4 adds one bit to the configuration register ``CTRL``: bit 1, ``wc_off``.
While it is set, walks neither search nor fill the walk cache, so bring-up and failure analysis see every read of every walk on the AXI port (interface, section Configuration registers).
Release 1.3 was signed off and its RTL, bench and design files are frozen, so we made the change as an ECO on the routed top of release 1.3.
The slices do not change.
This record says what the change is, how we found the smallest edit of the routed netlist and proved it, how the layout took it, and what it cost.

The change in the RTL
---------------------

The RTL change is ``eco/wc_off/rtl.patch``; ``make eco-wc-off-source`` applies it, with the bench and model patches, to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco_wc_off/src``.
It touches four files:

* ``atc_cfg_regs.sv``: a register ``walk_cache_off`` beside ``translation_enable`` on the settings clock gate, written from bit 1 of a ``CTRL`` write and read back in bit 1.
* ``atc_walk_cache.sv``: an input ``lookup_enable`` that makes the lookup match nothing. It enters ``match_next``, so it lands on the D input of the sixteen ``lookup_match`` registers, which hold the lookup's result for its second cycle.
* ``atc_walker.sv``: ``lookup_enable`` is ``!walk_cache_off``, and ``insert_pending`` is not set while the bit is 1.
* ``atc_top.sv``: the wire between them.

``CNT_WC_HITS`` needs no change: it counts ``lookup_valid && translation_enable && cache_hit``, and ``cache_hit`` is the OR of ``lookup_match``.
We placed the gate on the registers' inputs, not on ``cache_hit`` after them, because ``cache_hit`` fans out into the address, level and permission muxes of every slot, where synthesis leaves no single net to cut; the registers' D inputs are sixteen known nets.

The patched RTL synthesizes, with the top's own script and settings, to 17,722 cells (release 1.3: 17,242), one register more (``u_cfg_regs.walk_cache_off$_DFFE_PP_``); this netlist is the ECO configuration's ``files.synth``.
It is not laid out: synthesis from scratch moves logic throughout the top.

The bench and the model
-----------------------

``eco/wc_off/tb.patch`` adds five cases to ``test=walkcache``, written from the interface by engineers who did not write the RTL patch.
The bench logs the address of every AXI read, so each case can count a walk's reads and check where they go.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``walk_cache_off``
     - ``CTRL`` reads back 3, 2 and 1 after writing them; with the bit set, seven walks (4 KB pages under a cached level-2 entry, one with XD set, a 2 MB and a 1 GB page, a region with nothing cached) each read exactly the expected entries from the PASID-table entry down, and ``CNT_WC_HITS`` stays; with ``CTRL`` = 2 a walk faults with no read; once the bit is cleared the entries cached before it are found again (one read each) and the region walked only with the bit set needs four reads, so nothing went in; ``WC_FLUSH`` with the bit set empties the cache
   * - ``walk_cache_off_in_flight``
     - the bit set and cleared while walks are in flight on seven channels with slow memory, every translation against the reference
   * - ``wc_off_inval_in_flight``
     - finding W1: a walk started with the bit set holds its level-3 read; the tables change and an invalidation arrives; the bit is cleared while the read is held; after the completion a neighbouring page reads all five entries from the new tables
   * - ``wc_off_flush_in_flight``
     - finding W2: the same with ``WC_FLUSH``
   * - ``wc_off_pt_base``
     - finding W4: a ``PT_BASE`` write with the bit set, walks through the new base; without a flush the cached PASID-table entry of the old base is used again once the bit is cleared, and after ``WC_FLUSH`` it is not

On release 1.3's RTL the copied bench fails in ``walkcache``, ``config`` and ``reset``; ``wc_off_inval_in_flight`` and ``wc_off_flush_in_flight`` fail on a scratch RTL whose walks are not marked no-insert, and ``wc_off_pt_base`` on one that ignores the flush.
The twelve runs take 18.0 s together.
``eco/wc_off/model.patch`` gives the Python reference model the bit, and its tests grow to 38.

The edit of the routed netlist
------------------------------

``eco/wc_off/netlist_edit.tcl`` edits the released top's final netlist (after its post-route ECO stage) with odb calls, and places nothing.
We wrote it by reading the fan-in cones of the changed registers in ``6_final.v`` and reusing every net that already carries the needed term:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Cells
   * - ``u_cfg_regs.walk_cache_off`` (new)
     - ``SDFHx1_ASAP7_75t_R`` on ``translation_enable``'s gated clock and scan enable, inserted in its scan chain just ahead of it; its next state as ``translation_enable``'s, with write data bit 1 (``AO32`` on the decode ``u_cfg_regs._0149_``, its inverse ``_0903_`` and the reset release ``net9727``)
     - 4: flop, ``AO32x1``, two ``INVx1``
   * - ``u_cfg_regs.answer_data[1]``
     - the answer's ``AOI21`` gets the ``CTRL`` term on its A1 input: ``AO22`` (write data or held value, on the select nets of bit 0), ``NAND2`` with the ``CTRL`` decode ``_0139_``, ``AND2`` with the old A1
     - 3
   * - ``u_walker.u_walk_cache.lookup_match[0]`` to ``[15]``
     - an ``AND2x2`` between the old D net and the flop, its other input the new flop's ``QN`` (the lookup enable)
     - 16
   * - ``u_walker.insert_pending``
     - the same ``AND2x2``
     - 1

That is 24 cells, and 52 nets whose pins change: 24 new nets and 28 existing ones that gain or lose a pin.
This was the estimate before the layout run; the sign-off goals of the ECO (``signoff/atc_top_wc_off.toml``) come from it, with room for up to six repair buffers on the lookup enable, which runs about 85 um from the configuration registers to the walk cache, and with the rerouted neighbours that the detailed router adds (below).

The proofs
----------

``make eco-wc-off-eqcheck`` proves four netlists with eqcheck, through ``tools/eqcheck/check.py``, with the slices compared at their pins and ``scan_en`` at 0:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Result (run)
   * - the edit's netlist (``make eco-wc-off-netlist``)
     - the patched RTL
     - equivalent, 64 s (run 10)
   * - the edit's netlist
     - the resynthesized netlist
     - equivalent, 7 s (run 10)
   * - the ECO's final netlist
     - the patched RTL
     - equivalent, 63 s (run 10)
   * - the ECO's final netlist
     - the resynthesized netlist
     - equivalent, 7 s (run 10)

``make eco-wc-off-eqcheck-bad`` holds the proof to its bad inputs: the released final netlist against the patched RTL is found not equivalent (5 s in run 10), and so is the ECO's final netlist with one output's driver inverted (3 s).
Sign-off's own ``equiv`` (against ``files.synth``) and ``rtl`` (against the patched RTL) pass as well.

The layout stage
----------------

``make top-eco-wc-off`` runs ``flow/common/functional_eco.tcl`` in its own flow folder, ``build/eco_wc_off/flow``, on a copy of the released ``6_final.odb`` and ``6_final.sdc``.
It saves a database after each step (``eco_1_edit.odb``, ``eco_2_place.odb``, ``eco_3_repair.odb``, ``eco_4_fill.odb``).

* Edit: the script above, inside an incremental global-route session.
* Placement: each new cell goes to the free sites nearest to the middle of the cells on its narrow nets, where a site is free when empty or held by a filler or decap cell; those are removed. No start cell moves.
* Repair: every start cell and every unchanged net is ``dont_touch`` while ``repair_design`` and ``repair_timing`` run. The repair found one slew and one capacitance violation on the lookup enable and put two ``BUFx2_ASAP7_75t_R`` in it (``load_slew20824`` by the flop, ``load_slew20825`` by the walk cache); no setup or hold repair was needed. The new cells are then placed again where the repair left them.
* Routing: only the 54 changed nets (the edit's 52 and the two that the repair buffers split off) lose their wires; global route ends the session and ``detailed_route`` draws them. No antenna round was needed.
* Fill: ``filler_placement`` fills the gaps beside the new cells with ``ECO_FILLER_*`` cells. Extraction, the final stage's names, the merged GDS by the flow's ``do-gds``, and the sign-off DEF follow.

The whole stage takes about a minute on six threads.
The stage's report is ``build/eco_wc_off/eco_report.txt``; ``runs/atc_top_wc_off_area.png`` shows the new cells and their nets, the configuration registers on the left and the walk cache's registers in the vertical channel on the right.

Results
-------

We first ran the stage as a trial on build folder ``build-release10`` (run 9's layouts of release 1.3), with ``--only`` runs of sign-off on its layout.
Run 10 (``make signoff`` on f41a4f8 from a fresh clone, ``runs/records/release.rst``) then built release 1.3 again, byte for byte, and the ECO on it; its ECO report and every sign-off figure below equal the trial's.
Its whole sign-off of ``atc_top_wc_off`` gives SIGNOFF PASS with 30 checks (``runs/signoff_atc_top_wc_off.txt``), ``frozen`` and the goals among them.

.. code-block:: text

   cells added    62            (24 of the edit, 2 repair buffers, 36 fillers in the gaps)
   cells removed  31 (filler and decap cells, removed for room)
   cells resized  0
   cells moved    0
   nets rerouted  54
   before slow  setup worst      73.6 ps      after slow  setup worst      73.3 ps
   before fast  hold  worst      13.8 ps      after fast  hold  worst      13.8 ps

Sign-off's ``frozen`` check (run 10) reads the ECO's DEF against the released top's final DEF: ports, pins, pin order, outline, placement and clock tree unchanged, but the new flop, which is the one ``except`` entry.
It counts ``cells_added=26``, ``cells_removed=0``, ``cells_moved=0`` and ``nets_rerouted=460``, since it leaves filler cells out and counts every net whose wires differ: the detailed router redrew the wires of about 400 neighbours of the 54 nets while it searched for room.

.. list-table:: Sign-off slack of the top before the ECO (run 10's ``atc_top``, equal to run 9's) and after it (run 10's ``atc_top_wc_off``), ps
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +93.0
     - +92.7
     - +33.7
     - +33.7
   * - func TT
     - +330.0
     - +330.0
     - +21.4
     - +21.4
   * - func FF
     - +407.0
     - +406.9
     - +13.0
     - +13.0
   * - shift SS
     - +7,201.9
     - +7,201.3
     - +33.7
     - +33.7
   * - shift FF
     - +7,575.8
     - +7,575.6
     - +13.0
     - +13.0

The registers that the change reaches keep at least +128.7 ps of setup and +75.7 ps of hold at the slow corner in the stage's own extraction (``u_walker.u_walk_cache.lookup_match[7]`` and ``[14]``).
Cell area grows from 4,882.8 to 4,885.3 um2 and wire from 1,182,894 to 1,183,126 um.

The own checks of the ECO's level pass in run 10: scan flush of its final netlist (56,813 of 56,813 scan flops on whole chains, the new register in one of the top's chains), flat timing across the slice boundary (SS func +137.9 ps setup and +57.3 ps hold, FF func +28.3 ps hold), the four-state reset check of the patched RTL (0 of 57 control outputs unknown, in each of three reset orders), and the IR sum with the ECO's power (0.556% VDD and 0.748% VSS, against 2%).
Sign-off's static drop is 8.87 mV VDD and 6.13 mV VSS, as release 1.3's, and its power 226.84 mW.

What failed or was not checked
------------------------------

* The first layout trial stopped at its first placement check: odb gives a new instance the status ``NONE``, not ``UNPLACED``, so no cell was placed. The second placed the gates by the middle of all their pins, which pulled the sixteen walk-cache gates 50 um towards the configuration registers along the lookup enable, and ``insert_pending`` read -104 ps at placement; the stage now leaves nets of more than eight pins out of the middle. The third removed a filler that it had just marked ``dont_touch``, and stopped.
* The edit names nets of the released netlist (``u_cfg_regs._0149_`` and others). A new synthesis of release 1.3 would rename them, and the script stops on a missing net; the released netlist is rebuilt byte for byte (``make release-1.3-layouts``), so this holds while the frozen scripts stay as they are.
* No per-endpoint slack of the changed registers was taken before the edit; the table above gives each mode and corner's worst.
* The goals on cells were set from the estimate before layout. The goal on ``nets_rerouted`` was not: we expected the 52 nets of the edit, and the trial showed that sign-off counts the neighbours that the router redraws as well, so its bound (540, ten for each net routed) was set after the trial.
