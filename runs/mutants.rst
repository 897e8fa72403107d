Mutant survivors
================

``signoff run --only coverage,mutants`` was run at both levels with the benches of commit 16a233a, and again
after the benches gained a ``seeds`` run each (both passed the bars both times). Each survivor of the first
runs was traced to what it changes at the ports. Four are now caught. Five change nothing that a port shows
under any legal input and stay listed here.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Outcome
   * - slice 26
     - one bit of the engine's lowest-bit search stuck at 0 in one 16-bit group
     - caught by ``slice:seeds``: heads that wait behind a busy one, with the lowest bit at every position
   * - top 27
     - one constant bit of the same search inverted in slice 3
     - caught by ``top:seeds``
   * - top 30
     - the BitString-past-window flag of header position 14 inverted in slice 6
     - caught by ``top:seeds`` (BIER headers swept over bytes 96 to 120 with every padding)
   * - top 106
     - the output stage takes a head without copies over a held copy in slice 5
     - caught by ``top:seeds`` (empty heads behind held copies)
   * - slice 21
     - bit 1 of the BitString offset for a header at byte 104 stuck at 1
     - survives: from byte 104 the BitString always ends past the 128-byte window, so the head is dropped
       and the offset is never used
   * - top 16
     - the clock of slice 4's ``STAGE8`` clock gate inverted
     - survives: the load moves to mid-cycle, and every input of that load is steady over the whole cycle,
       so every read returns the same value (``top:registers`` reads all nine words of every slice)
   * - top 95
     - the slice's command register loads on every cycle except command writes
     - survives: the bridge holds address and data steady until its next command, so the register ends with
       the same value
   * - top 97
     - the reset of the engine's no-route count registers lost in slice 5
     - survives at the top: the registers settle to zero within a few cycles of a 16-cycle reset because
       their inputs are zero in reset; ``slice:reset`` checks the event outputs in reset
   * - top 103
     - the copy skid buffer's main register loads while the stage is empty
     - survives: it changes the copy payload only while ``copy_valid`` is low, which the interface leaves free
