Channel model and cancellation depth
====================================

The cancellation depth of the canceller is measured on the bit-exact core
model, driven by a floating-point model of the radio channel. The channel
model takes the transmit samples that the model's modulate step produces and
returns the capture of both receive antennas, quantised as the converter
delivers it. The core model then cancels the capture, and the depth is
computed from its demodulated tones and its result. The RTL matches the model
bit for bit, so these figures are also the depth of the RTL.

Channel model
-------------

Leakage
~~~~~~~

Each of the four paths from transmitter *a* to receive antenna *r* is a short
FIR filter with complex Gaussian taps g_{r,a}(d) at integer delays d. The tap
powers fall off exponentially with the tap index, and the leakage gain is the
expected power gain of each receive antenna, summed over its taps and both
transmitters. Integer taps give a response of a few samples with no tails, so
the leakage model adds no inter-symbol interference of its own.

Capture sample *n* of receive antenna *r* is

    leak_r(n) = sum over a and d of g_{r,a}(d) tx_a(n - (tau - WO) - d),

where tx_a is the modulate output, WO is the window offset and tau is the
residual delay,

    tau = loop delay + WO - D,

with D the capture offset. The demodulator window then starts tau samples
ahead of the leaked symbol body, so it sees every path delayed by tau + d.
Transmit samples before the start of the burst are zero. The window stays free
of inter-symbol interference while tau + d is between 0 and the prefix of
72 samples.

You sweep tau directly. The loop delay and D enter only through it, and a
fixed loop delay corresponds to a fixed tau from burst to burst.

Drift
~~~~~

Between bursts every tap takes one step of a random walk,

    g_{r,a}(d) += sigma(d) w,

where w is complex Gaussian with unit variance and sigma(d)^2 is the drift
level times the power of tap d in the initial profile. The steps come from the
channel's own seeded generator, so a run repeats exactly.

Uplink, noise and quantisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The uplink is an OFDM signal with the core's numerology (1,024-point symbols,
prefixes of 88 and 72 samples, 14 symbols a slot). It carries random QPSK or
16QAM values on its own subband of tones and zero elsewhere, and each receive
antenna sees it through one flat complex Gaussian gain. Its symbols start a
fixed number of samples after the slot boundary of the capture. By default
the uplink is silent in guard symbols, because the pilot estimate is meant to
see only the leakage.

White complex Gaussian noise is added to both antennas. The sum of leakage,
uplink and noise is rounded to integers and clipped to the 16-bit range on I
and Q, which is the capture. The model also returns the leakage-free capture,
the uplink plus the same noise rounded and clipped in the same way, and the
three floating-point components.

Levels are given in dBFS as the mean power of the complex samples relative to
a full scale of 32,768.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``tap_delays``
     - 0, 1, 2, 3
     - delays of the leakage taps, in samples
   * - ``tap_decay_db``
     - 6
     - power step from one tap to the next
   * - ``leakage_gain_db``
     - -3
     - power gain of each receive antenna, both transmitters
   * - ``drift_db``
     - -30
     - power of one drift step relative to the tap's initial power
   * - ``uplink_start``, ``uplink_length``
     - 255, 102
     - uplink subband in tone indices t
   * - ``uplink_level_db``
     - -40
     - uplink level in dBFS
   * - ``uplink_order``
     - 16
     - 4 for QPSK, 16 for 16QAM
   * - ``uplink_delay``
     - 8
     - start of the uplink symbols after the slot boundary, in samples
   * - ``uplink_in_guard``
     - false
     - uplink also sent in guard symbols
   * - ``noise_dbfs``
     - -80
     - noise level in dBFS

The host tones of the depth runs are random 16QAM values with an RMS of 8,192
on every tone of both transmitters. The transmit signal is then about
-14.6 dBFS, and the capture lies between about -21 and -16 dBFS, depending on
the draw of the taps, with no clipping.

Cancellation depth
------------------

Depth is measured with the result extracted over all 612 tones
(``SUBBAND_START`` = 0 and ``SUBBAND_LEN`` = 612), while the uplink occupies
its own subband. Let y_r(t) be the demodulated tones of a symbol and e_r(t)
the result of the same symbol. A symbol is measured when it is not a guard
symbol and lies in a slot at whose start a coefficient set has been in use
since the last clear. Sums run over both receive antennas.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Tones
   * - Leakage depth
     - 10 log10(sum \|y\|^2 / sum \|e\|^2)
     - outside the uplink subband
   * - Subband depth
     - 10 log10(sum \|y - u\|^2 / sum \|e - u\|^2)
     - inside the uplink subband
   * - Guard depth
     - leakage depth taken over guard symbols instead
     - outside the uplink subband

In the subband depth, u_r(t) is the leakage-free capture demodulated by the
core model's own demodulator, with the same window offset. The subband depth
therefore counts only the leakage that is left, without the uplink and the
noise, which the canceller must keep.

The guard depth shows that the pilots themselves are cancelled. On guard
symbols only the pilot tones carry signal, and the coefficients there are the
fused rows themselves, without interpolation error.

Limits of the depth
~~~~~~~~~~~~~~~~~~~

Three effects bound the depth on a converged channel:

- Linear interpolation across four tones cannot follow the phase slope of a
  large total delay tau + d. The interpolation bound is the depth that
  remains when the exact channel response is sampled at the pilot tones and
  interpolated as the core does.
- Tones 608 to 611 take the value of the last pilot tone, so they carry the
  full phase error of up to three tones. At a total delay of about 10 samples
  and more, these four tones limit the leakage depth over the whole band.
- Rounding in both transforms and in the fused state, and the noise, set a
  floor of about 60 dB with the default levels.

The run record Model cancellation depth gives the figures, the command and the seeds.
