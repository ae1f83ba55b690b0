Register names of the top's memories
====================================

The top's first whole sign-off run (see First sign-off run of the top)
found 65 of 101 outputs and 1,186 of 5,456 registers differing from the
RTL, with 2,089 registers of the RTL and 2,104 of the final netlist left
without a partner, while the final netlist's equivalence with the
synthesised one passed. The difference lies in the names that synthesis
gives the registers of three memories. The logic is the same.

Cause
-----

Yosys reads the unpacked arrays ``sums`` of the merge (64 words of 64
bits), ``credit`` (8 of 3) and ``held`` (8 of 2) of the ingress as
memories. Every port of each reaches a group of words at once (32 words of
the sums, 4 of the credits and holds), so ``opt_mem_widen`` in
``memory -nomap`` widens each to two words: 2,048 bits for the sums, 12 for
the credits and 8 for the holds. ``memory_map`` then names the flops after
the widened words. ``u_merge.sums[0][K]_reg`` holds word K/64 of the RTL
at bit K mod 64, and ``u_merge.sums[1][K]_reg`` holds word 32 + K/64.

The comparison pairs registers by name first. ``sums[0][0]`` to
``sums[0][63]`` met their RTL partners, but ``sums[1][0]`` to
``sums[1][63]`` were taken for the RTL's word 1 although they hold word
32, and 31 words on each side found no partner at all. None of the
credits and holds found one either. From the points of the old run::

   only in the RTL: u_merge.sums[11][62]
   only in the final netlist: u_merge.sums[0][2047]_reg
   only in the RTL: u_ingress.credit[7][1]
   unmatched registers u_merge.sums[1][0]
   differs registers snap_beat

Unpaired registers start from unrelated values in the random runs. The
difference spreads from the head of the ring to the chain checks, the fault
and report queues and ``m_axis_tdata``, and from the credits to the
snapshot broadcast (``snap_valid``, ``snap_beat``), the ingress buffer and
``s_axis_tready``. The old run also left the column queues' counts, the
output registers that the RTL names at the parent (``column_count``,
``report_count``, ``fault_count``) and the read-address copies (``_532_``)
without partners. All of them were paired once the memories were named
correctly, so no other name needed to change.

Fix
---

With ``SYNTH_MEMORY_WORD_NAMES`` set, synthesis records each memory's word
width before ``synth`` and renames the widened registers to the word and
bit of the RTL's array after ``splitnets``, ahead of the ``_reg`` naming.
The top sets it and the lane does not. With the switch at 0 the top's
netlist is byte for byte that of 4096584. With it at 1, mapping the old
names to the new ones makes the two netlists the same statement for
statement (50,161 statements in 33 modules), with 24,519 cells and 7,543
flops in both.

Runs
----

The checks ran on scratch configurations equal to the top's, with
``files.synth`` and ``files.odb`` pointed at the netlist under test and at
a database read from it (technology, cell and macro LEFs and the lane's
abstract, ``link_design``), and with the lane views of the last hand-off.
Every run used ``signoff run ... --only rtl -j 2`` (or ``--only equiv``).

.. list-table::
   :header-rows: 1

   * - netlist and database
     - rtl
     - time
   * - final database of the first whole run
     - 65 of 101 outputs and 1,186 of 5,456 registers differ; 2,089 and
       2,104 registers without partner
     - 1,340 s
   * - netlist of 4096584 (the one laid out), database read from it
     - 66 of 101 outputs and 1,491 of 5,447 registers differ; 2,099 and
       2,114 registers without partner
     - 172 s
   * - netlist of 1f191b4, database read from it
     - pass: 101 of 101 outputs and 7,546 of 7,558 registers proved, 0
       differences in 64 random runs of 20,000 cycles
     - 227 s
   * - final database of the first whole run, its 4,136 memory flops
       renamed as synthesis now names them
     - pass, with the same figures
     - 245 s

``equiv`` passes between the netlist of 1f191b4 and its database (7,543 of
7,543 registers, 13 s), and between that netlist and the renamed final
database (28 s). The old netlist already fails against the RTL, and the
final layout adds nothing to the difference.

Twelve registers are not proved and rest on the random runs:
``u_merge.u_fault.store[0][32]`` to ``[37]`` and ``store[1][32]`` to
``[37]``. Both kinds of fault-queue entry carry zeros in bits 37 to 32,
so these flops only ever load 0. The netlist loads them through the queue's
data port, which the merge ties low with a ``TIELO`` cell.

Not run
-------

The top has not been laid out again from the new netlist. The final
database with renamed flops was only a check of the layout and is not
kept. The lane was not synthesised again, because its configuration
leaves the switch off. The gate-level runs were not repeated.
