Top mutant runs
===============

``signoff run signoff/cgra_top.toml --only mutants`` draws 30 mutants over every module and 20 more in control
logic, and runs the twelve bench runs against each. The draw on the RTL at N_ALU = 4 was run twice, before and after
the random cases were rewritten.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
     - All modules
     - Control logic
   * - top-mutants-1
     - first random cases
     - 24 of 30 (80%, fail)
     - 20 of 20
   * - top-mutants-2
     - checksum-chain random cases, exact round-robin and timer checks
     - 28 of 30 (93.3%)
     - 20 of 20

The first run's survivors showed that the random programs never made some selects and writes visible at egress: a
store of ALU cell 3, a shift select of code 5, a carry bit of ALU 0's adder and accumulator write field 1. Every tile
runs the same program, so a survivor in one tile meant a gap in the program, not in the tile. The random programs now
fold every cell result into two running sums that both halves of each egress word read, and all four of those
mutants are caught by ``+test=random +seed=2``.

Two survivors remain, and the bench cannot show either of them at the ports:

* A clock inverted at the ICG of the loader's ``CTX_DATA`` word 7 register. The gated clock then rises at the falling
  edge, and the register takes the same data half a cycle early. Nothing reads it in the next cycle. Timing analysis
  sees such a change as a half-cycle path; a zero-delay simulation sees it only at the clock pins (below).
* The select line of source code 8 (ALU cell 7) on multiplier 1's second operand stuck at 0 in ``u_tile1``. At
  N_ALU = 4 that source reads zero, so the AND term is zero either way. The mutant is equivalent, but the proof did
  not finish within the tool's time.

Both are listed as weaknesses of the bench, not as passes.

The draw puts the first one on the flat netlist that Yosys writes: the ``CLK`` pin of the cell
``u_loader.g_ctx_word[7].u_gate.u_icg`` takes ``clk`` through an XOR with the mutant's switch. The gate clock check
(``tb/gate_clocks.sv``) binds a monitor to every ``ICGx1_ASAP7_75t_L`` and fails a run once a gate's clock pin has
differed from both ``clk`` and ``hclk`` of the bench, or its gated clock has been high while the root was low. It binds
to the cell and not to ``clock_gate``, which the flat netlist no longer holds. Sign-off's rules keep the bench from
binding into the design, so the check runs as a step of ``make ci`` of its own (``scripts/own_gate_clocks.py``), and
sign-off's count does not change: a mutant run of the same RTL gave 28 of 30 and 20 of 20 again, with the same two
survivors. The bench with the check, built around that run's mutated netlist, fails with mutant 14 (this one) on at
1.019 ns in ``+test=workload`` and passes with no mutant on; on the RTL it passes all twelve runs, 549 gates checked.

Tile mutant run
---------------

``signoff run signoff/cgra_tile.toml --only mutants`` draws its mutants inside the tile and runs the top's bench
against them (run tile-mutants-1, on the checksum-chain random cases). It passed both bars. Its two survivors are a
decode of source code 5, which is ALU cell 4 and reads zero at N_ALU = 4, and an inverted bit of the ``ALU_MAX`` case
label, which can only turn that label into the code of an operation whose case item comes first. Both change no
output, and neither was proved so within the tool's time.
