equiv-release-1: the standard's netlists against Release 1.4's
================================================================

One RTL now serves the standard block and the derivative. The standard must keep Release 1.4's function,
so both levels' synthesized netlists of the current checkout were proved equal to those that 1.4's
layouts were built from. ``make eqcheck-release`` checks out Release 1.4 (b18bc04) in a worktree under
the build folder, synthesizes its tile (after building the tile to its routed SS view, as the block's
synthesis reads it) and its block there with that commit's own makefiles, synthesizes the current
checkout's two netlists with the usual rules, and runs the equivalence checker on each pair, register by
register, with the SRAM macros and the tiles compared at their pins. Byte equality of the files is
recorded beside the proof.

What was run
------------

At 66befd5 with the hand-off work of the same session uncommitted (none of it reaches synthesis), in a
build folder of its own with 4 threads: ``make eqcheck-release eqcheck-release-bad``, 8.7 s once the
worktree's netlists existed (their first build took 2 min 05 s).

======================  ===========  ==========  =========================================
level                   verdict      files       compared
======================  ===========  ==========  =========================================
ring_tile               equivalent   identical   12,145 points
monkfish_ring           equivalent   identical   23,928 points, 16 boxes (8 tiles, 8 SRAMs)
======================  ===========  ==========  =========================================

Both of the worktree's netlists are also byte-equal to those of release-8, the release build of 1.4's
layout from a fresh clone. The layout flow then rebuilt the standard block with the new scripts, and every
stage's DEF, the final netlist and the GDS came out byte-equal to release-8's (wide-place-1, and again in
the main build folder after the global-route stage changed), so Release 1.4's layouts stand for the
standard.

Bad input
---------

``make eqcheck-release-bad`` turns the first ``NAND2x1`` of the current block netlist into a ``NOR2x1``
and requires a refusal. The checker found the two netlists not equivalent in 1.8 s and named the changed
gate, on ``ahb_hrdata[1]``.

Not checked
-----------

- Clock and reset glitches and clock-domain crossings are outside the proof (each level has several
  clocks); sign-off's crossings check covers the crossings.
- The proof is of the synthesized netlists. The final netlists are compared with the RTL by sign-off's
  own equivalence check in each configuration.
