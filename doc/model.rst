===============
Reference model
===============

The reference model, ``model/sova_model.py``, is the executable form of the sova_dec
specification, section Arithmetic. It computes every decision, metric difference, decoded bit,
reliability and monitor error of the decoder bit for bit, so the RTL can be checked word by word
against it. It is plain Python with numpy, and the 64 states of a step are handled as one vector.

Organisation
============

The decoder is a chain of functions in the order of the data flow. Each takes whole arrays and
can be called alone, which is how the unit tests reach it.

==========================  ==============================================================
function                    result
==========================  ==============================================================
``branch_metrics``          four branch metrics of every pair, erased values adding 0
``add_compare_select``      10-bit modulo metrics, decisions and 6-bit metric differences
``register_exchange``       5-bit partial path of every state at every iteration end
``best_states``             best state of every iteration, lowest index on equal metrics
``trace_back``              hard bits of blocks 1 to q, 96 steps deep
``reliability``             competitor traces over 32 positions, 6-bit reliabilities
``monitor``                 channel errors of c0 and c1 for every bit from 6 on
``pattern_mismatch``        the puncture pattern check for every pair
==========================  ==============================================================

``Decoder(stream)`` runs the chain and keeps every intermediate array, and ``decode(stream)``
returns ``(bit, rel, frame, err0, err1)`` for every output position that is final. A stream is
three arrays: soft values, erasure flags and frame flags, one row per accepted pair.

The transmitter side makes test streams: ``encode``, ``puncture`` with the standard patterns in
``PATTERNS``, ``channel`` (BPSK, Gaussian noise and the 4-bit quantiser) and ``depuncture``.
``transmit`` chains them and fills every punctured place with a random value. The pattern
position restarts at every frame mark on both sides.

``ReferenceViterbi`` is a separate textbook decoder used only by the tests. It shares no function
or table with the decoder. It keeps unbounded metrics and a predecessor per state and step, so it
can trace from any state at any time, including the whole stream from its final best state. It
breaks ties as the decoder does.

Final positions
---------------

A stream of P pairs completes blocks 1 to q, where q = floor((floor(P/5) - 10) / 10), and the
trace-back gives bits 0 to 50q-46. The reliability of bit j needs the competitor traces that
start at j to j+31, and the trace from r needs u up to r+6. Bit j is therefore final only up to
50q-83, and the model outputs nothing beyond that. The decoder holds more than 37 bits at the
end of a stream, so a testbench always sees fewer bits than the model gives and can check every
bit it sees.

Running
=======

The model needs Python 3 with numpy, and the tests need pytest. From the top of the checkout:

.. code-block:: sh

   python3 -m pytest tests/model -q
   python3 tests/gen_cases.py

The first command runs every model test in about a minute. The second rewrites the cases in
``tests/cases`` in about 3 s. ``--out DIR`` writes them elsewhere, and case names limit the run.

Tests
=====

==========================  ==============================================================
file                        checks
==========================  ==============================================================
``test_arithmetic.py``      generators, trellis, patterns, quantiser, tie to p0, compare
                            across the 1023/0 wrap, saturation of Delta and rel, best
                            state, partial paths, block lengths, the 32-position window
``test_decoder.py``         equality with the reference Viterbi, metrics against
                            unbounded metrics, metric spread
``test_reliability.py``     reliability against a literal reading of the definition and
                            against the segment sweep of the path-compare unit, and its
                            statistics
``test_checks.py``          monitor counts and pattern check counts
``test_cases.py``           committed cases against a fresh run, and every case file
                            decoded back to its bits file
==========================  ==============================================================

The bounds that are not exact are these:

- On noiseless streams (rates 1/2, 3/4 and 7/8, one of them from encoder state 45) the decoded
  bits must equal the transmitted bits and the reference's whole-stream trace exactly.
- On noisy streams of 20,000 bits, the decoder must equal, bit for bit, the reference's trace
  from the same best state at the same depth. A bit that differs from the whole-stream trace is
  then explained by the finite depth. We allow at most 2 such bits at rate 1/2 and 4 dB, where a
  depth of 96 steps (over 13 constraint lengths) costs far less than the bit error rate. At rate
  7/8 and 4 dB the punctured code needs more depth, and we allow 60, against about 200 errors
  of the whole-stream trace itself.
- The spread of the unbounded metrics must stay within 180 on a noisy, a saturated and a
  punctured stream, each long enough for the best metric to pass 2048. The modulo metrics and the
  decisions must equal the unbounded ones.
- At 3 dB and rate 1/2 over 50,000 bits, at least 70% of the decoder errors must carry
  rel <= 10. Bits with rel <= 8 must be wrong at least 20% of the time and at least 100 times as
  often as bits with rel >= 30.
- The mean reliability must grow by more than 1 at each step from 1 to 4 dB at rate 1/2 and
  from 3 to 6 dB at rate 7/8.

Test cases
==========

``tests/gen_cases.py`` writes the cases that the testbench reads with ``$readmemh``. Each case
has three files of lower-case hex, one word a line, with no header or comment.

Formats
-------

``NAME.pairs.hex`` holds one 3-digit word per accepted pair k:

=====  ====================================================================
bits   field
=====  ====================================================================
11     pattern mismatch expected for this pair under the case's configuration
10     ``frame``
9      ``erase1``
8      ``erase0``
7:4    ``soft1``
3:0    ``soft0``
=====  ====================================================================

``NAME.bits.hex`` holds one 3-digit word per output position k, for every position that is final
in the model:

=====  ====================================================================
bits   field
=====  ====================================================================
9      ``err1``, a channel error counted on c1 of pair k (0 for k < 6)
8      ``err0``, a channel error counted on c0 of pair k (0 for k < 6)
7      ``dec_frame``
6      ``dec_bit``
5:0    ``dec_rel``
=====  ====================================================================

``NAME.meta.hex`` holds eight 8-digit words:

=====  ====================================================================
word   content
=====  ====================================================================
0      number of pairs
1      number of output positions in ``NAME.bits.hex``
2      PERIOD
3      X mask (bit i is pattern position i)
4      Y mask
5      code-bit errors that the channel put on transmitted bits (information only)
6      decoder bit errors against the transmitted bits over the output positions
       (information only)
7      0
=====  ====================================================================

The bits file ends at the last final position (see Final positions), so the testbench sees fewer
bits than the file holds and checks every bit it sees.

The mismatch flags assume that the case's configuration (PERIOD, X, Y, with CHECK set) is in the
core before pair 0, which carries the first frame mark of every case.

Case list
---------

=========  ====  =====  =====  =======  ================  ======  ===============================
case       rate  pairs  bits   Eb/N0    frame marks       errors  content
=========  ====  =====  =====  =======  ================  ======  ===============================
clean12    1/2   2000   1868   none     pair 0            0       noiseless
r12        1/2   11000  10868  2.0 dB   every 24 pairs    115     noisy
r23        2/3   11000  10868  2.25 dB  every 48 pairs    99      noisy
r34        3/4   11000  10868  3.0 dB   every 72 pairs    21      noisy
r56        5/6   11000  10868  3.5 dB   every 120 pairs   158     noisy
r78        7/8   11000  10868  3.75 dB  every 168 pairs   115     noisy
work       7/8   12500  12368  4.0 dB   every 49 pairs    54      workload stream
frames     3/4   3000   2868   4.0 dB   see below         0       pattern restarts, 5 bad flags
corrupt    1/2   1500   1368   3.0 dB   every 24 pairs    0       40 extra erasures
extreme    1/2   2000   1868   none     every 24 pairs    36      saturated values, ties
=========  ====  =====  =====  =======  ================  ======  ===============================

The errors column is meta word 6. The Eb/N0 values were chosen so that the noisy cases give a few
tens of decoder errors. Noise is set from Eb/N0 and the punctured rate.

Notes on single cases:

- In every punctured case the erased places hold random values, so a decoder that reads an erased
  value will fail the case.
- ``work`` is cut from a longer stream, so its encoder starts in state 58 rather than 0. The first
  bits then test that the decoder assumes no start state.
- ``frames`` has marks at pairs 0, 100, 101, 250, 777 and 2001. The transmitter restarts its
  pattern at every mark, as the check does, so the only mismatches are five pairs with a flipped
  erasure flag (pairs 37, 101, 640, 1500 and 2950). At pairs 37 and 2950 the flipped flag clears an
  erasure, so the decoder uses the random fill value there.
- ``corrupt`` sets one erasure flag on 40 pairs where the pattern transmits, and writes a random
  value into the erased place. Each of them counts one mismatch.
- ``extreme`` has no channel noise model. Its input runs zeros (300 bits), ones (300), runs of
  10 to 79 equal bits (600), random bits (300), a weak stretch (300) and random bits (200). Soft
  values are 0 or 15, with 3% of them flipped outside the zeros and a burst of 25% in pairs 700 to
  759. In the weak stretch (pairs 1500 to 1799) every value is 7 or 8, with 10% flipped, so many
  compares tie. The best metric passes 1023 several times.
