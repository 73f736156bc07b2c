Reference model
===============

The reference model is a Python 3.11 description of the block's decoding, written with the
standard library only. It decodes the slice data of one slice into the same 64-bit syntax element
words that the block sends on ``se_data`` (see the Interface document), and it contains the
matching encoder that writes the test cases in ``tests/cases``. It covers what the block covers:
High profile, 4:2:0, 8-bit samples, frame pictures without MBAFF, CABAC, and slice types P, B and
I.

The tables of the standard are typed in ``model/cabac_tables.py`` with the clause or table of
ITU-T H.264 that each comes from: rangeTabLPS (Table 9-44), transIdxLPS and transIdxMPS
(Table 9-45), the ctxIdxOffset values (Table 9-34), ctxBlockCatOffset (Table 9-40), the
significance map increments of frame coded 8x8 blocks (Table 9-43) and the bin strings of
``mb_type`` and ``sub_mb_type`` (Tables 9-36 to 9-38). The ctxIdxInc rules of clause 9.3.3.1 are
written out in ``model/syntax.py`` next to the syntax they serve.

Structure
---------

==========================  ==================================================================
file                        content
==========================  ==================================================================
``model/cabac_tables.py``   tables of the standard
``model/engine.py``         context initialization (clause 9.3.1.1), arithmetic decoder
                            (clause 9.3.3.2) and arithmetic encoder (clause 9.3.4)
``model/syntax.py``         slice data walker (clauses 7.3.4 and 7.3.5), context selection,
                            binarization, output words
``model/chooser.py``        random choice of legal syntax element values for the encoder
``model/slices.py``         encode and decode one slice, pseudo-random initialization table
``model/casefile.py``       reader of the case files
``model/gen_cases.py``      case generator
``model/check.py``          self-check of the model
``model/dump_trace.py``     bin trace of one case thread
==========================  ==================================================================

One walker serves both directions. It asks a bin source for every bin: the decoder returns the
bin that it decodes from the data, and the encoder codes the bin that the walker derives from the
value the chooser picked. Context selection, binarization and the output words are therefore
written once, and encoder and decoder cannot disagree about them.

Decoding rules
--------------

The walker sends one word per decoded syntax element, in decoding order. Significance flags,
``coeff_abs_level_minus1`` and ``coeff_sign_flag`` are not sent. One coefficient word carries the
signed level instead. A word is complete, and is sent, at the last bin of its element. Inferred
elements produce no word.

A neighbouring macroblock is available when it lies in the picture and at or after
``first_mb_in_slice``, because every slice is decoded on its own. A neighbour in an earlier slice
is therefore unavailable even when it belongs to the same picture.

After the terminate bin of an I_PCM ``mb_type`` the bit position is the one after the last bit
that the engine has read, which is the 9 bits of the initialization and one bit for every
renormalization shift and bypass bin since. The encoder arrives at the same position: its flush
(clause 9.3.4.5) writes the renormalization bits of a range of 2, one PutBit and two further
bits, which is one bit more than it holds back at its start. The samples start at the next byte
boundary, the 384 sample bytes follow, and the engine is then initialized again from the next
9 bits.

The bin count of a slice is the number of regular, bypass and terminate bins, plus one for every
I_PCM sample byte and one for every initialization of the engine after I_PCM. The initialization
at the start of the slice is not counted.

Two context rules are easy to get wrong and are stated here with their clauses. For the
``ref_idx`` contexts a neighbouring partition coded in direct mode (B_Skip, B_Direct_16x16 or a
B_Direct_8x8 sub-macroblock) gives condTermFlagN = 0 (predModeEqualFlagN, clause 9.3.3.1.1.6),
and its ``mvd`` counts as 0 (clause 9.3.3.1.1.7). Bin 2 of the B slice ``mb_type`` prefix uses
ctxIdx 31 when bin 1 is 1 and ctxIdx 32 when bin 1 is 0 (clause 9.3.3.1.2).

The rules below are the block's own, since the standard does not define them:

* Error code 1 is raised by the first bin (or initialization, or I_PCM byte) that consumes a bit
  beyond the slice's last valid byte: 9 bits at an initialization, one per renormalization shift
  and per bypass bin, and the alignment and 8 bits for an I_PCM byte. The element of that bin
  produces no word. The error-stop word follows the last complete element and carries the current ``CurrMbAddr``.
* Error code 2 is raised when ``end_of_slice_flag`` is 0 on macroblock PicSizeInMbs - 1. The
  error-stop word, with index PicSizeInMbs - 1, takes the place of that ``end_of_slice_flag``
  word, so the bin still yields one word.
* A slice sent without ``tlast`` never reaches zero fill. The model stops, without an error
  word, at the first request whose bits are not all buffered, counting 9 bits beyond the
  engine's offset for a bin or an initialization and 15 bits for an I_PCM byte (alignment and
  sample). The case generator cuts such a slice only where this rule and the bare number of bits
  that each bin reads give the same words, so the expected words do not depend on that margin.

Test cases
----------

The cases are written by ``model/gen_cases.py`` in the case format that the testbench reads
(``table.hex``, ``thread0.hex`` to ``thread3.hex`` and ``info.txt``). The generator is
deterministic, so the same command always writes the same files. Every slice is encoded, decoded
again and compared before it is written. The following commands are run from the repository's
top folder:

.. code-block:: sh

   python3 model/gen_cases.py              # every case
   python3 model/gen_cases.py i_small      # one case
   python3 model/dump_trace.py i_small 0   # every bin of thread 0, with ctxIdx and states
   python3 model/check.py                  # self-check, prints PASS or FAIL

The firmware loads the initialization table, so the model needs no (m, n) pairs of its own. The
standard's Tables 9-12 to 9-33 are not typed in. Each case carries a pseudo-random table instead
(m from -20 to 20, n from -10 to 80), which spreads the initial states over the whole range of
pStateIdx and both values of valMPS.

The encoder picks only legal values: ``ref_idx`` below the active number of references,
``mb_qp_delta`` from -26 to 25, ``mvd`` from -2048 to 2047 (mostly small), levels mostly small
with some of 15 or more to reach the Exp-Golomb suffix, PCM samples from 1 to 255, the 8x8 transform
only where the syntax allows it and ``direct_8x8_inference_flag`` respected.

The table lists the cases as written by ``python3 model/gen_cases.py``. The bins are the sum over
the slices of each thread.

============  ======  ============================================================  ==============================  ========
case          size    content                                                       bins, threads 0 to 3            width
============  ======  ============================================================  ==============================  ========
i_small       120 kB  I slices, two per thread, every I ``mb_type`` including        3,817 / 4,609 / 4,341 / 5,186   5 x 3
                      I_NxN with both transform sizes and I_PCM
p_small       124 kB  P slices, every P ``mb_type`` and ``sub_mb_type``, intra      5,451 / 8,471 / 6,608 / 6,214   6 x 4
                      types, skips, 1 to 8 references, both transform sizes
b_small       200 kB  B slices, every B ``mb_type`` and ``sub_mb_type``, intra      9,479 / 9,179 / 10,534 /        6 x 4
                      types, skips, direct modes with both inference settings;      11,156
                      then on every thread a slice of 100 skipped macroblocks
                      (20 x 10), a slice from column 64 of an 80 x 3 picture, a
                      slice past PicSizeInMbs (code 2), a one-byte slice (code
                      1); short skipped slices with ``cabac_zero_words`` for the
                      abort race of threads 0 and 2
multislice    188 kB  thread 0: a 70-macroblock I slice (826 words) and six short   25,808 / 4,508 / 7,545 / 0      11 x 9
                      slices behind it, thread 3 empty, some slices end in
                      ``cabac_zero_words``
skip_runs     116 kB  P and B slices with 85% skipped macroblocks in every thread   3,549 / 6,248 / 6,473 / 4,330   20 x 6
errors        88 kB   slices cut after I_PCM (error code 1), a slice past           4,577 / 2,826 / 3,190 / 3,393   8 x 4
                      PicSizeInMbs (error code 2), a slice without ``tlast``
                      followed by an abort, normal slices around them
workload      856 kB  ten slices of about 5,000 bins per thread: skip-heavy P, I,   52,100 / 52,711 / 52,706 /      120 x 68
                      B and mixed P                                                 53,495
============  ======  ============================================================  ==============================  ========

At one bin per four cycles per thread the workload takes about 214,000 core cycles. After an
error stop the thread waits in state 5, so the testbench aborts it before the next slice of that
thread. The slice without ``tlast`` is the last slice of its thread, because its abort discards
data up to the next slice-end record.

Self-check
----------

``model/check.py`` runs four checks and exits with a non-zero status when any fails:

* every bin string table is prefix free and complete;
* random sequences of regular, bypass, terminate and I_PCM bins are encoded and decoded again,
  and decoding must end on the stop bit;
* random slices of each type (100 per type by default, random picture sizes, parameters,
  tables and choices) are encoded and decoded again and must give the same words and bin count,
  and each slice cut at a random byte must stop on error code 1 after a prefix of its words;
* every case is generated again into a scratch folder and compared byte for byte with
  ``tests/cases``.

A round trip cannot find a wrong figure that encoder and decoder share, such as a wrong
rangeTabLPS entry or a wrong context rule, because the stream stays decodable. Such a change is
found only by the comparison with the committed cases, which shows that the model has changed,
not which version is right. The tables and rules were typed from the standard and checked by
reading, and the model has not been compared with an independent decoder. The RTL, written from
the standard by other authors, is the first independent comparison.

Not covered
-----------

The model does not cover field pictures, MBAFF, SP and SI slices, CAVLC, other chroma formats or
bit depths, and data partitioning. It checks no prediction semantics: intra prediction modes may
refer to unavailable neighbours and motion vectors are random, so the streams are legal for the
parser but do not describe pictures. QP is not tracked beyond the range of ``mb_qp_delta``,
because it does not affect parsing.
