.. ====================================================================
.. r11_bondpad_pins.rst  Bond-pad pins listed under macro_pin
.. ====================================================================

=====================================================
R11: the output bond pads listed as board-load pins
=====================================================

The sign-off command holds the 21 output bond pads of the ``r10``
layout (commit 7240547) to the constraints' 1.0 ns slew limit. Each bond
pad (``bondpad_70x70``) is a cover cell on the net between the output
pad's ``pad`` pin, which ``[[timing.macro_pin]]`` already lists, and the
board's 10 pF load. To learn whether the command can release them, two
``--only electrical`` runs were made on that layout, each with its own
``--out`` folder and a scratch copy of the configuration that adds a
second ``[[timing.macro_pin]]`` entry for the bond pads' ``pad`` pins.
Both were run with signoff 1.6d, which is the version of ``r10``.

The first entry named the pins by pattern
(``IO_BOND_*rpt_data*/pad`` and five more). The command answered:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 310 s
           error run: [[timing.macro_pin]] IO_BOND_*rpt_data*/pad matches no macro or pad pin (INSTANCE/PIN)

The second named two of them in full, without brackets in the name, so
that a pattern or an escape could not be the cause:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 377 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_rpt_valid.u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

The entry accepts only pins of macros and pads, and a bond pad is
neither, so no configuration can release these pins. The three slew
rows of ``signoff/pending`` stay as faults of the command, and their
reason now quotes this answer. The own ``board_pads`` check still stands
in for them. The scratch configurations were not committed.
