Reference model
===============

The reference model (``model/wcc_model.py``) computes the output stream of
``wcc`` from its input stream and AHB writes, bit for bit, as the specification
defines it. It is written in Python 3 with numpy and is not cycle accurate: it
keeps the order of events, which is all that the output depends on.

What is modelled
----------------

The model follows the specification section by section:

- input framing of normal, short, long and out-of-range packets, with the
  ``RANGE_DROPS``, ``SHORT_TILES``, ``LONG_TILES``, ``TABLE_REFUSED``,
  ``TILES_IN`` and ``TILES_OUT`` counters,
- the ``WIDTH``, ``CTRL``, ``QUAD`` and ``TABLE`` registers, with the shadow
  copy taken at the first beat of any packet while a commit is pending,
- the five phase coefficients from TUSER modulo 2^32,
- the phase, the table interpolation and the spectrum multiply,
- the four engine passes with the FFT arithmetic of the specification, at the
  ``FFT_WIDTH`` given as the default parameter of ``wcc_engine``,
- the rotation, and the blend with its column band, row band and tags.

The engine passes are computed twice. The first form holds the tile in a
512-word array of 64-bit words, reads and writes it in the orders of the
Address map table and feeds the transforms in the sample order that each pass
gives the FFT (pass 4 applies stage 1 to each word and then runs two 16-point
transforms). The second form transforms whole rows and columns of a 32x32 array
in natural order and never uses the address map. The two must agree on every
tile, which checks the address map against the intended transforms.

A ``TABLE`` write is refused while the block is busy. The model knows the
block is idle after a wait for idle with no packet since, and knows it is busy
from a packet's first beat until the next idle gap or wait for idle. A
``TABLE`` write at any other point of a script is rejected by the model as
undefined.

Running it
----------

``python3 model/gen_cases.py`` writes the test cases into ``tests/cases/``, where
their content is listed. ``python3 model/check_model.py`` runs every check below and
exits with a non-zero status when any check fails or cannot run.

Checks
------

=============================  ==================================================
Check                          Passes when
=============================  ==================================================
constants                      the twiddle factors and blend weights equal the
                               specification's tables
FFT width                      the default of ``FFT_WIDTH`` is read from
                               ``wcc_engine`` (18 if that file does not exist)
address map                    every read and write order is a permutation of
                               the 512 words
engine, SRAM against direct    both forms agree bit for bit on random tiles of
                               moderate and full-scale amplitude and on constant
                               tiles, at ``FFT_WIDTH`` 16, 20 and the RTL value
engine, floating point         the output differs from IDFT2(exp(j*phi) *
                               DFT2(in)) in double precision by less than 1% rms
engine, identity filter        with all phase coefficients zero and the intended
                               table, on random tiles of three amplitudes, the
                               mean error of pixel (0, 0) and that of column 0
                               against the input stay below the rms error of
                               the other pixels, on I and on Q, at every
                               ``FFT_WIDTH`` from 16 to 20
framing and counters           the ``malformed`` case gives the expected counters,
                               zero padding and coefficients
packet cut by a core reset     a packet whose first 500 beats are lost to a core
                               reset gives one short tile of the remaining beats,
                               padded with zeros and counted in ``SHORT_TILES``
cases                          the files in ``tests/cases/`` equal a fresh
                               generation, and a replay of each script with the
                               direct form gives its ``expect.hex`` and its
                               ``expect_error`` flags
schedule                       see below
=============================  ==================================================

Schedule check
~~~~~~~~~~~~~~

The check reads ``PASS_LATENCY`` and ``PASS_START_MIN`` from
``wcc_engine_pkg`` and replays one tile. Pass p+1 starts reading
``PASS_START_MIN[p]`` cycles (rounded up to even) after pass p. The k-th read of
a pass is issued 2k cycles after its start and reaches the datapath two cycles
later (SRAM read and capture register). The k-th output leaves the datapath
``PASS_LATENCY`` plus 2k cycles after the first input and is written in the next
write slot, which has the opposite parity to the read slots.

The check fails when two accesses share a cycle, when a pass starts reading
before the previous one has issued its last read, when a pass reads a word
before the previous pass has written it, when a pass writes a word before it
has read it, or when the tile period (first read of pass 1 to last write of
pass 4) or the spacing of pass 1 of consecutive tiles exceeds 4,300 cycles. It
also fails when the package is missing.

The check prints the numbers that it used, the start of every pass, the least
margin between a write and the read of the same word for each pass, and the
tile period.
