.. ===========================================================================
.. r39_detector_range_ends.rst  Detector misses at the ends of the stated range
.. ===========================================================================

=====================================================================
r39: Detector Misses at the Ends of the Stated Range
=====================================================================

1 Run
=====

The bit-exact model at commit 8526ac9 was run on channels drawn as the
detector sweep draws them (``draw_channel`` and ``run_channel`` of
``model/detector_sweep.py``): one path of amplitude 1,000 at a random
delay from -100 to 600 bins modulo 1,024, a random sequence
configuration, random antenna phases and white Gaussian noise, with the
default window (start 640, ``WIN_LEN`` 5) and the outcome taken at factor
8.0 (``FACTOR`` = 0x80). The sweep's own rule classifies each channel: a
hit when T* and 8 tau differ by at most 8 modulo 8,192, otherwise early,
late or no detection. Each point has seeds of its own, from 10,000,000
times its place in the list counted from 1, so no channel is shared between points or
with the 40-channel sweep. The run took 22 minutes on 14 processes.

The driver, run from the top of the repository, is the following.

.. code-block:: python

   import collections, multiprocessing, sys
   sys.path.insert(0, "model")
   import detector_sweep as sweep
   import srspm_model as model

   POINTS = [(-16, 48000), (-14, 4000), (-12, 4000), (-10, 4000), (-8, 4000), (-6, 4000), (-4, 48000)]
   FACTOR = 128

   def job(args):
       seed, snr = args
       _, outcome = sweep.run_channel((seed, snr, False))
       if outcome[FACTOR] == "hit":
           return snr, "hit", None
       elements, config, delay = sweep.draw_channel(seed, snr, False)
       correlated = model.correlate_antennas(elements, config)
       found = model.detect(model.power_profile(correlated), config.win_start, config.win_len, FACTOR)
       reported = model.zoom(correlated, found.peak).best_delay / 8 if found.found else None
       return snr, outcome[FACTOR], (seed, config.seq_cfg, delay, found.first, found.floor, found.threshold, reported)

   if __name__ == "__main__":
       for k, (snr, channels) in enumerate(POINTS):
           base = 10_000_000 * (k + 1)
           with multiprocessing.Pool(14) as pool:
               results = pool.map(job, [(base + c, snr) for c in range(channels)], chunksize=16)
           counts = collections.Counter(kind for _, kind, _ in results)
           print(f"{snr:+d} dB  {channels} channels  " +
                 "  ".join(f"{kind} {counts[kind]}" for kind in ("hit", "none", "early", "late")), flush=True)
           for _, kind, miss in results:
               if miss:
                   seed, seq_cfg, delay, first, floor, threshold, reported = miss
                   where = "none" if reported is None else f"first bin {first} reported {reported:8.3f}"
                   print(f"    {kind:5s} seed {seed} SEQ_CFG 0x{seq_cfg:04X} delay {delay:8.3f} "
                         f"floor {floor} threshold {threshold} {where}", flush=True)

2 Result
========

The counts at each point are given in the following table.

======  ========  ======  ============  =====  ====  ==============
SNR     Channels  Hits    No detection  Early  Late  Misses
======  ========  ======  ============  =====  ====  ==============
-16 dB  48,000    47,989  11            0      0     1 in 4,364
-14 dB  4,000     4,000   0             0      0     none
-12 dB  4,000     4,000   0             0      0     none
-10 dB  4,000     4,000   0             0      0     none
-8 dB   4,000     4,000   0             0      0     none
-6 dB   4,000     4,000   0             0      0     none
-4 dB   48,000    47,994  0             0      6     1 in 8,000
======  ========  ======  ============  =====  ====  ==============

The misses at -16 dB, as printed:

.. code-block:: text

   none  seed 10003281 SEQ_CFG 0x0202 delay  474.441 floor 139238 threshold 1113904 none
   none  seed 10013255 SEQ_CFG 0x080F delay   63.436 floor 129297 threshold 1034376 none
   none  seed 10020616 SEQ_CFG 0x0315 delay  350.429 floor 124564 threshold 996512 none
   none  seed 10020948 SEQ_CFG 0x0928 delay  164.525 floor 125932 threshold 1007456 none
   none  seed 10033064 SEQ_CFG 0x0523 delay   52.455 floor 128096 threshold 1024768 none
   none  seed 10038429 SEQ_CFG 0x0B34 delay  242.501 floor 125088 threshold 1000704 none
   none  seed 10040092 SEQ_CFG 0x0621 delay  990.503 floor 120507 threshold 964056 none
   none  seed 10042163 SEQ_CFG 0x0B29 delay  464.448 floor 127633 threshold 1021064 none
   none  seed 10044271 SEQ_CFG 0x0638 delay  444.566 floor 119384 threshold 955072 none
   none  seed 10045284 SEQ_CFG 0x080B delay  590.537 floor 128834 threshold 1030672 none
   none  seed 10045911 SEQ_CFG 0x003C delay  517.483 floor 122807 threshold 982456 none

The misses at -4 dB, as printed:

.. code-block:: text

   late  seed 70009554 SEQ_CFG 0x0003 delay 1022.918 floor 7934 threshold 63472 first bin 2 reported    0.625
   late  seed 70014003 SEQ_CFG 0x0427 delay 1020.919 floor 6950 threshold 55600 first bin 0 reported 1022.750
   late  seed 70027453 SEQ_CFG 0x0838 delay 1020.764 floor 7330 threshold 58640 first bin 0 reported 1022.500
   late  seed 70032932 SEQ_CFG 0x0A11 delay 1020.769 floor 7365 threshold 58920 first bin 0 reported 1022.500
   late  seed 70038673 SEQ_CFG 0x041A delay 1021.878 floor 6853 threshold 54824 first bin 0 reported 1023.625
   late  seed 70041232 SEQ_CFG 0x050B delay 1021.870 floor 7528 threshold 60224 first bin 1 reported 1023.625

3 Findings
==========

- At -16 dB every miss is a no detection: no bin of the profile exceeds
  the threshold of eight times the floor. Each of the 11 paths lies 0.43
  to 0.57 bins past a bin, near the midpoint between two bins, where its
  power is split most evenly between them.
- At -4 dB every miss is a late report, 1.71 to 1.83 bins after the true
  delay, and none is a no detection. Each path lies 1.1 to 3.2 bins before
  bin 0 (1,020.76 to 1,022.92 bins). The scan starts at bin 0, so the
  lobe of the path that wraps into bins 0 to 2 is the first bin above the
  threshold, and the zoom runs around it.
- From -14 to -6 dB none of 4,000 channels at each point missed.
- The 40-channel sweep that sets the stated range cannot show misses this
  rare. With 11 and 6 events the shares at the two ends are known to
  within a factor of about two.

Section 12 of the specification (srspm: SRS Positioning Measurement Unit)
states these shares and causes with the range. The detector, the model and
the testbench are unchanged, and no layout was run.
