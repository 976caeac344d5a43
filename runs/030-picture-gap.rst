Gap between pictures
====================

This record measures the gap from a picture's last ``vout`` beat to the next picture's first, with
all streams always valid and ``vout_tready`` always high, for the Echidna-ME specification,
Throughput and The 4K 120 Hz derivative, Throughput. It was run on the RTL of ``5023d3c``, which is
release 2.1's. It is a measurement, not a check: nothing here is part of the build or of CI.

Case
----

Three pictures of two block rows each, numbered 1, 2 and 3, 480, 480 and 512 blocks wide, made by
the case generator's own scene and stream functions and written with its stream writer. Run from
the repository's root, this writes ``build/gap/case``:

::

    import random, sys
    from pathlib import Path
    sys.path.insert(0, "model")
    import make_cases as mc
    rng = random.Random(7)
    streams = mc.Streams(rng)
    for number, width in ((1, 480), (2, 480), (3, 512)):
        streams.picture(mc.make_picture(rng, number, width, 2, 2, 0, (12, 18, 10, 26), pan=(3, -2)))
    result = mc.model.run(streams.prev, streams.next, streams.vin)
    mc.write_streams(Path("build/gap/case"), streams, result)

The model gives 1,472 ``vout`` beats, 960 + 960 + 1,024 blocks two a beat.

Harness
-------

A copy of the latency probe (``tb/checks/latency_probe.sv``) in ``build/gap/gap_probe.sv``, with
these lines added before its seeded pauses, prints the edge of each picture's first ``vout`` beat
and of the beat before it. Pauses stay off (no ``+pause_seed``).

::

    longint last_vout_edge = -1;
    always @(posedge clk)
      if (vout_tvalid && vout_ready) begin
        if (vout_tuser)
          $display("gap first_edge %0d previous_last_edge %0d gap %0d", edge_count, last_vout_edge,
                   edge_count - last_vout_edge);
        last_vout_edge = edge_count;
      end

It is built by Verilator as ``make check-fetch-latency`` builds the probe, with the models,
``rtl/*.sv`` and the copy, once without macros and once with ``-DME_MATCH_PIXELS=16
-DME_SRAM_CLOCK_GATE=1``, and run with ``+case=build/gap/case``.

Result
------

::

    32 pixels:  gap first_edge 1035 previous_last_edge -1 gap 1036
                gap first_edge 21222 previous_last_edge 20195 gap 1027
                gap first_edge 41473 previous_last_edge 40382 gap 1091
    16 pixels:  gap first_edge 1075 previous_last_edge -1 gap 1076
                gap first_edge 40462 previous_last_edge 39395 gap 1067
                gap first_edge 79913 previous_last_edge 78782 gap 1131

Both runs delivered all 1,472 beats (``run vout 1472 of 1472``). Within a picture the beats come
every 40 cycles at 32 (20195 - 1035 = 479 x 40) and every 80 at 16.

.. list-table::
   :header-rows: 1

   * - Gap, cycles
     - 32 pixels
     - 16 pixels
   * - 480 blocks wide after 480 blocks wide
     - 1,027
     - 1,067
   * - 512 blocks wide after 480 blocks wide
     - 1,091
     - 1,131

The gap grows with the new picture's width by 2 cycles a block, which matches ``vin`` taking its
rows 0 and 1 (W/2 + 1 beats each, one beat every two cycles) after the start. The pictures here are
two block rows high. The gap runs from the previous picture's last beat to the new picture's first
block, which needs only rows 0 and 1 and the first strips, so the height of a 4K picture is taken
not to change it; that was not run. At 4K, 64,800 beats a picture at 40 cycles a beat and a gap of
1,027 give 64,799 x 40 + 1,027 = 2,592,987 cycles from first beat to first beat, against a slot of
2,777,778; at 16, 64,799 x 80 + 1,067 = 5,184,987 against 5,555,556.
