Mutants of the function checks
==============================

You run the function checks with::

   signoff run signoff/ofdm_ilv.toml --only lock,design,bench,coverage,mutants --out DIR -j 6

Both runs below used the default draw, so each mutant keeps its number. The RTL did not change between them. The
bench gained tests and the sign-off configuration gained coverage exclusions.

.. list-table::
   :header-rows: 1

   * - Commit
     - Mutants caught, all
     - Mutants caught, control logic
     - Lines
     - Branches
     - Bench simulation
   * - 0d49dd9
     - 27 of 30
     - 19 of 20
     - 99.2%
     - 98.3%
     - 7.5 s
   * - 458ec0e
     - 29 of 30
     - 20 of 20
     - 100%
     - 100%
     - 9.3 s

The bars are 26 of 30 and 14 of 20.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 40 22

   * - Mutant
     - Change
     - Answer
     - Result at 458ec0e
   * - 10
     - ``pending != 15`` stuck at 1 in the held count of ``BUFFER_CORRECTED`` events (status_sync.sv:86). A 16th
       held event wraps the count to 0, so 16 events are lost at once.
     - Run ``errors``, event burst: at N = 28, M = 1 the input stops after each word and one injection lands on
       each of the 14 words of a buffer, so 28 corrected events arrive in 28 cycles. At least 16 must be counted:
       one in flight and the 15 that the interface holds.
     - caught: 18 counted without the mutant, 12 with it
   * - 11
     - ``flip[20]`` stuck at 0 in the store's decoder (secded_decode.sv:29). A single error on data bit 20 is left
       uncorrected.
     - Run ``errors``, miscorrection: INJECT inverts c1, c3 and c4 of a store word at N = 4, M = 2, where the store
       holds one word (cells 1 and 3). The syndrome is 26 with odd parity, which names data bit 20, so the decoder
       must invert bit 8 of the second cell. Exactly one later cell 3 leaves with that bit inverted, and one
       corrected event counts.
     - caught: no cell leaves with bit 8 inverted
   * - 19
     - The first index of pending run 41 is never reset (config_apply.sv:435). It keeps its value through a core
       reset.
     - None from the ports. The subcarrier map uses a run only while its number is below the run count, and a
       merge writes every run below its count before the read side takes the list. A stale run 41 is never used.
       The mutant check's proof does not finish in its minute, so the mutant stays a survivor.
     - survived
   * - 92
     - ``syndrome[2]`` inverted in the beyond-word test of the store's decoder (secded_decode.sv:26). Syndromes 26
       and 27 are taken as naming no bit, and 30 and 31 are not.
     - Run ``errors``, the same injection as for mutant 11. Syndrome 26 with odd parity must count as corrected.
     - caught: it counts as uncorrectable

The interface gives the outcome of one and of two inverted check bits only (*Interface of the OFDM interleaver*,
section *Error correction and injection*). The expected result of three, for mutants 11 and 92, follows from the code
as the plan defines it (*Design plan of the OFDM interleaver*, section *Error-correcting code*).
