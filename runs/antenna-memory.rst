Antenna areas of the memory pins
================================

The kit's abstract of the 512x32 SRAM states no ``ANTENNAGATEAREA`` on its input pins. An antenna check counts
a net's gates from the abstracts, so it saw no gate behind the 59 inputs of each macro (address, data, mask,
chip select and write enable of both ports) and could not fail on those nets, although the memory's input buffers
are real gates. The router's check on the release layout of ``d82a9f8`` said so:

::

   [WARNING ANT-9312] 472 input pins on signal nets have no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF
   (sky130_sram_2kbyte_1rw1r_32x512_8/addr0[3]). They don't count as gates.
   [INFO ANT-0002] Found 0 net violations.

The flow already added a gate area to the macro's pins in the database at global route, so the antenna repair
counted them. The sign-off reads the kit's abstract, and its antenna check did not.

Fix
---

``make`` writes a run-time copy of the abstract with 0.06 um^2 of gate area on every input pin, the gate of a small
input buffer, and fails when the count of areas differs from the count of input pins. The floorplan reads that copy,
so every stage and the final database carry it, and the sign-off names it as the macro's abstract. The area added
at global route is dropped. The copy was seen to fail on an abstract whose input pins were indented with a tab:

::

   /tmp/ant/tabbed.lef: not every input pin took a gate area
   make: *** [Makefile:106: /tmp/badlef/sram.lef] Error 1

Results
-------

The flow was run from the floorplan to the hand-off views on commit ``7e1c7fc``. It gave the same final DEF as the
release (SHA-256 ``14a0936e455ac1ba...``), because the repair had already counted the same areas. The router's check
on the final layout, read with the copy, and the sign-off's checks on it:

::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

   PASS  antenna      1 of 1 items passed, 57 s
           pass nets: 0 nets break an antenna rule
   PASS  macros       7 of 7 items passed, 64 s
           pass lef/sky130_sram_2kbyte_1rw1r_32x512_8: 0 differences from the LEF that the layout was made with

The value of 0.06 um^2 is an assumption, because the memory's own input gate areas are not given in its views. A
smaller real area would give a higher ratio on those nets than the check reads.
