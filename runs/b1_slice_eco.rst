B1 slice ECO with the last-credit scan
======================================

The slice's B1 change has two parts: the class-qualified request gate and the
last-credit scan (*Stepping B1*). The edit session (``eco/voq_slice_b1.tcl``)
allowed 4 spare gates, the count of the request gate alone, and had only
been run before the scan fix was added to ``eco/b1``. This record measures
the real patch, runs the edit session on the current A0 slice, and gives the
session a check that B1's netlist carries every change of B1's RTL.

Size of the patch
-----------------

B1's RTL (``make b1-rtl``) was synthesized by the flow's own synthesis into
the ``b1`` variant of a development folder, and compared with A0's
``1_2_yosys.v`` of the same run of the flow. The whole slice grows from
36,023 to 36,209 cells, but that figure is mostly ABC's restructuring. Mapped
by Yosys onto the five spare kinds with unit area, ``slice_scan`` alone holds
3,616 gates in the next-state cones of ``group_pointer``, ``bit_pointer``,
``offer_queue``, ``offer_valid`` and the group stage in A0, and 3,682 in B1.
The cones of ``scan_group_valid`` and ``scan_group_index``, which B1 does not
change, move by 6 and 1 gates, so resynthesis is no measure of a patch.

The patch itself was measured by mapping only B1's new terms over the A0 nets
that they join: the counter and class bits and ``offer_queue[4:0]`` as flop
outputs, bits 0, 1 and 31 of the word multiplexer, and the load of
``group_pointer``. Yosys's ``abc`` with the spare library gives:

.. list-table::
   :header-rows: 1

   * - terms
     - inputs at hand
     - spare gates
   * - scan fix (``credits_low``, forced bits, ``group_hold``, gated load)
     - flops' QN only
     - 16 (7 NOR2, 6 INV, 2 NAND2, 1 AOI21)
   * - scan fix and request gate
     - flops' QN only
     - 19
   * - scan fix and request gate
     - both polarities
     - 18

The earlier estimate of about 12 gates for the scan fix counted one gate for
each forced bit. An OR of a multiplexer bit and ``credits_low`` takes two
spare gates, since A0 carries neither inverse. ``largest_patch`` is now 19,
with that reason in the level script, and *Stepping B1* gives the new count.

The edit session on the current A0 slice
----------------------------------------

A0's ``5_1_grt.odb`` and ``5_1_grt.sdc`` of the current flow run were copied
into the development folder as ``6_final.odb`` and ``6_final.sdc``, and the
edit session alone was run on them, without routing::

  make -f flow/flow.mk LEVEL=voq_slice WORK_HOME=$W FLOW_VARIANT=b1 NUM_CORES=1 orfs ORFS_TARGET=run \
    ORFS_ARGS="RUN_SCRIPT=$PWD/eco/voq_slice_b1.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$A0 \
    ECO_NETLIST=$W/results/asap7/voq_slice/b1/1_2_yosys.v"

It stops before any edit::

  [INFO FLW-0870] endpoints: 6466 in B1, 211 changed, 0 new, 240 only in A0
  [INFO FLW-0870] changed registers expected by B1's RTL: req_valid, u_scan.group_pointer, u_scan.bit_pointer, u_scan.offer_queue
  Error: voq_slice_b1.tcl, 7 the patches need 9375 spare gates, more than the 19 that this change may take

The session found 15 patches. One is the request gate's table at pin A of
the AND3 ``_41245_`` (2 gates, 197 endpoints). The scan fix gave no patch at a
single pin. Bits 0, 1 and 31 of the word multiplexer change together, so no
one pin within the search's reach (12 levels, 120 candidates) makes two scan
endpoints equal to B1's. Each scan register then took a copy of B1's whole cone,
cut where its nets equal A0's, which for ``bit_pointer``, ``offer_queue`` and
``offer_valid`` is the priority encoder behind the forced bits.

.. list-table:: Patches of the edit session
   :header-rows: 1

   * - sink
     - mode
     - spare gates
   * - ``_41245_/A`` (request gate)
     - table over 4 nets
     - 2
   * - ``bit_pointer[0]`` to ``[2]``
     - cone, one endpoint each
     - 1,147, 1,204, 1,254
   * - ``group_pointer[0]`` to ``[4]``
     - cone, one endpoint each
     - 11, 12, 12, 12, 12
   * - ``offer_queue[0]`` to ``[4]``
     - cone, one endpoint each
     - 1,127, 1,115, 971, 986, 1,004
   * - ``offer_valid``
     - cone
     - 506

To see whether that patch is complete, the same 15 patches were applied
outside OpenROAD to the session's netlist dump, with a new instance for each
mapped cell in place of a spare, and proved as the session proves. All 6,466
endpoints agree on the 4,096 vectors, but ABC's ``cec`` finds the edited
netlist unequal to B1 on at least 39 endpoints (first
``g_bank[4].u_bank.e4_word[45]``). The session would have fed the
counterexample back for another round, so it does not find the complete
patch in one round, and it could not take 9,375 spares in any case.

An incomplete patch that passed
-------------------------------

The session proves the edited A0 against B1's netlist, not against B1's RTL,
and its limit of 4 gates was met by the request gate alone. To see what that
allowed, B1's RTL without the scan fix (``slice_scan.sv`` as in A0 and the
``credits_low`` connection removed) was synthesized and given to the session
as it was before this change. It proved and edited the database::

  [INFO FLW-0870] endpoints: 6466 in B1, 197 changed, 0 new, 240 only in A0
  [INFO FLW-0870] edited A0 equals B1 on all 6466 endpoints (ABC cec, round 1)
  [INFO FLW-0870] patch at _41245_/A (AND3x1_ASAP7_75t_R), table, for 197 endpoints
  [INFO FLW-0870] nets rerouted: 7 (0 had wires): _00279_, _03629_, e3_scan_queue\[1\], eco_b1_0, eco_b1_1, spare_low_2, spare_low_3

Each level script now names the registers whose next state B1's RTL changes
(``expected_changes``), and the session stops unless each of them differs
between the netlists. On the same scan-less netlist the session now ends::

  Error: voq_slice_b1.tcl, 7 B1's netlist leaves u_scan.group_pointer as A0 has it, although B1's RTL changes it

The classifier's script names ``u_registers.cfg_rdata`` and
``u_registers.invalid_map``. Its edit session was run the same way on the
classifier's ``5_1_grt.odb`` of the current flow run and B1's synthesized
classifier. It passes the check, takes 36 spare gates and
``spare_9_SDFHx1_L_0`` for the flag, and proves in the second round, the
first having missed a term of the flag's next state::

  [INFO FLW-0870] endpoints: 6569 in B1, 1 changed, 1 new, 102 only in A0
  [INFO FLW-0870] changed registers expected by B1's RTL: u_registers.cfg_rdata, u_registers.invalid_map
  [INFO FLW-0870] edited A0 equals B1 on all 6569 endpoints (ABC cec, round 2)

It ends with 72 nets to route, none of which has wires at global route. The
routing session was not run.

A patch at several nets
-----------------------

The edit session now makes a change at several A0 nets at once. The level
script names the condition under which B1's logic is A0's throughout
(``unchanged_when``, for the slice ``request_credits`` of 2 or more). An A0
net in the changed cones whose signature equals that of a B1 net wherever
the condition holds, but not elsewhere, is a candidate, with that B1 net as
its partner. The candidates are taken in topological order, and each one's
loads are forced to its partner's value where that brings the endpoints
closer to B1's and no endpoint further from it. A net that also feeds logic
B1 keeps has only the loads moved that reach no endpoint made worse, and a
target that the others make needless is dropped at the end. Each forced
net's new function is a table over itself, the condition's register bits
and a few A0 nets when four inputs are enough, or otherwise its partner's
cone cut where A0 nets or other targets carry its inputs. All targets are
mapped by ABC as one module, so that the credit term is shared, and the
whole set is proved by the same ABC ``cec`` and Yosys SAT loop as before.
Single-pin tables are still tried first, and they take the request gate.

The run used the same ``5_1_grt`` copy and B1 netlist as the measurement
above, with the edit session alone::

  [INFO FLW-0870] round 1: 4 nets forced together for 14 endpoints
  [INFO FLW-0870] round 1: ABC finds the patch unequal to B1 on {at least 3} {D:u_scan.group_pointer\[0\]} ...
  [INFO FLW-0870] round 2: 4 nets forced together for 14 endpoints
  [INFO FLW-0870] edited A0 equals B1 on all 6466 endpoints (ABC cec, round 2)

.. list-table:: Targets of the scan fix
   :header-rows: 1

   * - A0 net
     - what it carries
     - loads moved
     - function
   * - ``_12537_``, ``_12606_``, ``_14244_``
     - bits 0, 1 and 31 of the word multiplexer, inverted
     - 2 each
     - table over the net, the QN of ``request_credits[1]`` and ``_15814_`` (bits 2 and 3 clear)
   * - ``_26086_``
     - the group pointer's hold select
     - 10 of 11
     - B1's cone of ``_26401_``

The eleventh load of ``_26086_`` feeds ``scan_group_valid``, which B1 does
not change, so it stays on the old net. The first round's cone for
``_26086_`` was cut at an A0 net that matched only on the random vectors,
which ABC's counterexample corrected. A first version without the final
pruning also forced ``_05936_``, whose partner matched by a rare term, and
did not prove in three rounds.

.. list-table:: Spare gates, edit session on the ``5_1_grt`` copy
   :header-rows: 1

   * - patch
     - before
     - after
   * - request gate
     - 2
     - 2
   * - scan fix
     - 9,373 (per-endpoint cones)
     - 14 (5 INVx1, 4 AOI21x1, 4 NOR2x1, 1 NAND2x1)
   * - total, limit 19
     - 9,375, stopped
     - 16, proved before and after the database edit

The session then found access points and left 34 nets to route (none had
wires at global route): the 16 new ones, the A0 nets that the patch reads
or whose loads moved, and four spare tie nets. The edit session took 39
minutes on one thread, most of it in the two proof rounds and in pin
access. The routing session was not run on this copy.

What is left
------------

- The patch was applied and proved on the global-route copy only. Its
  routing, the slice's B1 layout on a final ``6_final.odb``, sign-off and
  timing were not run in this record.
- A pair found by signatures can rest on a rare term, which only a proof
  round removes, at about 5 minutes a round on the slice.
- The slice's configuration allows 12 rerouted nets, which this patch
  exceeds (34), and its ``except`` list names the previous pass's spares.
- The measurement above rests on the flow's synthesis of this checkout and
  the global-route database of the flow run in progress, not on a final
  ``6_final.odb``.
