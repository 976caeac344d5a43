DRC draws
=========

The sign-off command's DRC check runs the kit's deck on a sample of the die's 864 windows, 173 on
a die of this size, and ``--seed`` draws another sample. On the final layout of ``a86cf83`` the
whole sign-off run (record Whole sign-off after closure) and four more draws, each in an output
folder of its own, read:

.. list-table::
   :header-rows: 1

   * - Draw
     - Command
     - Windows
     - Violations
     - Markers in rules that stock blocks break too
   * - sign-off run
     - ``signoff run signoff/echidna_me.toml --record``
     - 173
     - 0
     - 173,155
   * - seed 1
     - ``signoff run signoff/echidna_me.toml --only drc --seed 1 --out build/drc_seed1``
     - 173
     - 0
     - 165,936
   * - seed 2
     - ``signoff run signoff/echidna_me.toml --only drc --seed 2 --out build/drc_seed2``
     - 173
     - 0
     - 169,952
   * - seed 3
     - ``signoff run signoff/echidna_me.toml --only drc --seed 3 --out build/drc_seed3``
     - 173
     - 0
     - 174,058
   * - seed 4
     - ``signoff run signoff/echidna_me.toml --only drc --seed 4 --out build/drc_seed4``
     - 173
     - 0
     - 169,670

Each draw also found no wire, via or pin of the database missing from the GDS and no cell that
differs between the two. In all, 865 windows were read. The draws are independent, so some
windows were read more than once; how many distinct windows that makes was not counted. The
SRAMs are black boxes for the deck, and the markers in the rules that stock blocks also break
are not judged by the command.
