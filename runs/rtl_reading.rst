RTL as the synthesis front end reads it
=======================================

The first mutant run failed before it drew a mutant, because with no
mutant on, every bench run failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of naryn_spo_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: [1887] FAIL workload:
    group 0 CU 0 header at cycle 1887: got 00000000100008b5 (cost=2229 L=256
    cu=0 group=0), expected 00000000100005e2 (cost=1506 L=256 cu=0 group=0)

The same runs passed in Verilator on the RTL itself, also with random
initial values (``--x-initial unique``). Each unit was then read by Yosys on
its own (``read_slang``, ``proc``, ``flatten``) and put into the bench in
place of its RTL. The output packer, traceback, survivor store and register
block passed, and the candidate buffer with its group control failed the
``ties`` run with a CU length of 0.

Both failures were part-selects whose offset is a constant times a variable
(``bank_beats[fill_bank][6*fill_cu +: 6]`` and
``active_cont_terms[9*operand_index[1:0] +: 9]``). Written as loops with
constant indices, the Yosys reading of every unit but the engines passed the
``ties``, ``workload``, ``commit``, ``random`` and ``stall`` runs, the RTL
passed all eleven, and the mutant run then passed:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the RTL
     - 11 of 11
     - 11 of 11
   * - bench on the RTL as Yosys reads it
     - 0 of 11
     - mutant run passes its unmutated check
   * - mutants
     - not drawn
     - passed, 5 survivors

The engines were read alone by Yosys at ``INDEX`` 0 and passed their own
unit testbench; they were not put into the top-level bench in that form,
because each engine's ``INDEX`` is fixed in the Yosys output. The same
reading decides the synthesized netlist, so the gate-level and equivalence
checks of the first full pass will show whether any other construct is
read differently.

The output packer still reads ``bank_lengths[header_bank][9*cu +: 9]``, a
read of the same form. It passed in the Yosys reading, and it was left as
it is.
