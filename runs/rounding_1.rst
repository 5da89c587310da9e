Rounding offset at each tile's first pixel
==========================================

Commits ``d967c3e``, ``d154f9e`` and ``9dddfd6``. With every phase coefficient zero the
block must give back its input within the rounding noise, but pixel (0, 0) of
every tile came out about 512 above its input on I and on Q, and column 0 about
40 above, whatever the amplitude.

The cause was the specification's rounding, ``round_s(p) = satW((p + 2^(13+q))
>> (14+q))``, which rounds half up, and the RTL that matched it bit for bit. In
the forward passes every stage halves a + b. That sum is odd half of the time
and was then always rounded up, so every stage output carried a mean offset of
+1/4 LSB. The forward passes carry it into every bin, and the unscaled inverse
passes add all 1,024 bins into pixel (0, 0) and 32 of them into each pixel of
column 0.

Repair
------

The specification defines ``round_even(v, n)`` and rounds ties to even in every
FFT stage and at the FFT exit, where the guard bits are dropped above
``FFT_WIDTH`` 16. The RTL keeps the half-up constant in its adder, registers a
tie flag (the dropped bits all zero) beside the sum, and clears the result's LSB
on a tie. A first version took the tie from the registered sum, which kept the
register's 14 dropped bits alive in six stages: 84 more flip-flops, and engine
scan chains of 1,005 against the limit of 1,000. With the flag found ahead of
the register (commit ``9dddfd6``) the engine has 5,951 scan flip-flops and
chains of 992. The model, the generated cases of the top and the
engine's tiles changed with it.

The other roundings were measured with the model and left half up: the
spectrum multiply (ties in 7e-5 to 6.5e-4 of its products, at most 0.04 LSB at
pixel (0, 0)), the interpolation (no tie in any of the 65,536 phase steps with
the intended table) and the blend (mean rounding error at most 6.1e-5 LSB).

Check
-----

``model/check_model.py`` now compares the model with the exact transform under
the identity filter, 64 random tiles at each of three amplitudes (+-100,
+-3,000, +-20,000), and fails when the mean error of pixel (0, 0) or of column 0
exceeds the rms error of the other pixels. The figures are the worst of the
three amplitudes and of I and Q.

=========  =================================  =================================
FFT_WIDTH  Half up: (0, 0) / column 0 / rms   Ties to even: (0, 0) / column 0 /
                                              rms
=========  =================================  =================================
16         +513.6 / +40.9 / 12.8 (fails)      +2.6 / +0.4 / 15.5
17         +512.8 / +31.7 / 10.4 (fails)      -3.4 / +0.2 / 11.9
18         +249.7 / +14.0 / 9.7 (fails)       -4.1 / +0.6 / 11.4
19         +121.4 / +6.0 / 9.5 (fails)        -2.8 / +0.2 / 10.0
20         +59.2 / +2.3 / 9.5 (fails)         -2.6 / -0.1 / 9.6
=========  =================================  =================================

The remaining mean at pixel (0, 0), up to about 4 LSB, is within the sampling
noise of a 64-tile mean (about 2 LSB). The floating-point check's error fell
from 0.357% to 0.274% rms.

The benches pass on the new RTL with the regenerated cases. The narrowing at
the FFT exit is built only above ``FFT_WIDTH`` 16, which no sign-off bench
builds. A scratch build at ``FFT_WIDTH`` 17 with its own engine data passed the
engine bench's ``tiles`` run, and failed it with 6,133 mismatches with the tie
clear removed. That scratch build is not part of the repository.
