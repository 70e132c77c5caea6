.. ============================================================================
.. r12_eco.rst : first builds of the release 1.2 ECO
.. ============================================================================

Run r12: First Builds of the Release 1.2 ECO
============================================

1 Setup
-------

The ECO of release 1.2 ran as scripted stages on the routed database of
run r10, in the build folder of that run, while its scripts were written.
Each stage takes seconds: the edit on the database, the scratch route of
the ECO's nets with every other net held as special wiring, the splice
into the edited DEF and the finished database took 27 s together. Parts of
the sign-off command for the ECO configuration ran after each change, and
then the whole run on the final layout of this record.

.. image:: pictures/r12_eco.png
   :width: 600

The picture shows the ECO's nets, highlighted, from the branch sum in the
south-west to the register file near the middle of the die.

2 Frozen Upper Metal
--------------------

The first layout failed the frozen check on M6, M7, V5 and V6::

   fail layer/M6: 3 changes: _002423_ (VIA56 gone from 86.22 52.112),
        _038563_ (VIA56 gone from 86.268 58.064), _066851_ (VIA56 gone from 123.804 58.576)
   fail layer/M7: 1 changes: _002423_ (VIA67 gone from 91.728 51.984)

Three nets of release 1.1 that the ECO taps (the inverted output of
``reg_addr[1]``, the decode of address bits 7 to 2 and the STATUS read
decode) were wired partly on M6 and M7. Tapping a net reroutes it whole,
and the scratch route lays it on M2 to M5, so its upper wiring was lost.
The ECO now takes their equivalents that are wired on M2 to M5 alone:
the inverters of ``reg_addr[1:0]`` with a spare NOR2, the positive decode
of address bits 7 to 2, and the positive STATUS read decode with a spare
INV. The edit script stops on any rerouted net that has wiring above M5.
The frozen check then passed 14 of 14 items, with no cell added, removed,
moved or resized and 52 nets rerouted.

3 Equivalence
-------------

The next layout failed equivalence against the resynthesized patched RTL::

   fail registers: 3 of 15539 registers' next states differ from the
        synthesised netlist: u_regs.reg_rdata[8], u_regs.reg_rdata[9], u_regs.reg_rdata[7]
   note: 1 registers of the synthesised netlist have no partner: u_regs.out_clip
   note: 1 registers of the final netlist have no partner: spare_10_flop0

Two nets of the reset tree had been taken with the wrong polarity: they
carry the inverted core reset. With nets that carry the reset itself
(``net3121`` at the register file and ``net3092`` near the flag), the
check proved all 15,540 registers, the flag's spare flop among them,
paired with ``u_regs.out_clip`` by its behaviour.

The equivalence checker (Tools of the Pensford-DPD Flow, section 1) then
found the ECO netlist against the patched RTL inconclusive, which fails.
The hints of the 1.1 synthesis no longer match the reference, whose net
numbers the patched RTL shifts, and the flag's spare flop has no partner by
name. With the stages of the resynthesis as hints and the spare flop
renamed to ``u_regs.out_clip`` in the job's copy of the netlist, it proved
them equivalent. Both verdicts are quoted in the tools' Log Excerpts,
section 5. The ECO netlist itself keeps the spare's name.

4 RTL Check
-----------

The rtl check passed but left 1,832 of 47,153 compare points to its random
cycles, ``u_regs.reg_rdata[9]`` among them, as it was in run r10. The other
changed points, the flag's next state and ``reg_rdata[8:7]``, were proved.
Run with four times the time-outs (``patience = 4`` in the ECO
configuration), the check proved 15,113 of 15,546 registers, and
``reg_rdata[9]`` is no longer among the 433 points left to the random
cycles.

The 1.1 layout against the patched RTL (``-D layout=build/pnr``) fails at
the changed points only::

   fail registers: 3 of 15545 registers' next states differ from the RTL:
        u_regs.reg_rdata[8], u_regs.reg_rdata[9], u_regs.reg_rdata[7]
   note: 1 registers of the RTL have no partner: u_regs.out_clip

5 Abstract
----------

The database read back from the spliced DEF listed the supply pins first,
so its LEF abstract held the same lines as that of 1.1 in another order.
The finished database is now the edited one, with the ECO's nets' wiring
read from their DEF text, and its DEF equals the splice byte for byte. Its
abstract equals that of release 1.1 byte for byte.
