Barrage MIMO baseband image
===========================

This is the specification of the downlink baseband image of our
hybrid-beamforming radio unit on the LFE5U-85F, speed grade 7, CABGA554. The
image turns one uplink pilot per 0.5 ms slot into regularized zero-forcing
weights for 100 subcarrier groups and precodes the two downlink symbols of the
same slot for eight chains and up to four terminals. The RTL and the
testbenches are written from these documents, and the bit-exact model in
``model/`` is the reference for all rounding points.

A limit that the code, tests or run records call the specification's is one
given in these documents.

Top-level documents
-------------------

* `Design description <design.html>`_ covers the units, the slot and frame,
  the data formats, the main path budget, the resources, beams, calibration
  and muting.
* `Ports and registers <interface.html>`_ covers the pins, lane format, host
  SPI, register map, fronthaul framing, beam bus and the outcome wherever two
  requests meet.
* `Clock and reset plan <clocking.html>`_ covers the PLLs, edge clocks,
  dividers, markers, the reset sequencer, the receive crossing, the weight
  handover, resets and the crossing table.
* `Pin and bank plan <pins.html>`_ gives each port its pin and the banks their
  voltages.
* `Floorplan <floorplan.html>`_ says what is placed by constraint, what is
  left to the placer, and where the units landed in the last full-size run.
* `Design review <design_review.html>`_ keeps the review findings, the
  departures of the units from the plan, and their state.
* `Test plan <test_plan.html>`_ lists the test, assertion or timing check
  behind each finding, the reset tests and the release checks.
* `Model verification <verification.html>`_ covers the model sweep and the
  0.5 dB SIR bar.
* `Top-level testbench <top_testbench.html>`_ describes the board model and
  scoreboard around ``barrage_top``.

Unit documents
--------------

The unit documents give the arithmetic, micro-architecture, ports and
measured figures of each block.

* `Top level <units/top.html>`_: pins, I/O cells, clocks, reset sequencer and
  simulation models.
* `Baseband core <units/core.html>`_: how the units are joined inside
  ``barrage_core`` and the glue between them.
* `Receive lanes (lvds_rx) <units/lvds_rx.html>`_
* `Frame timing (timing) <units/timing.html>`_
* `FFT and IFFT cores <units/fft.html>`_
* `Pilot estimator and calibration <units/pilot_est.html>`_
* `Weight engine <units/weight_engine.html>`_
* `Mapper and precoder <units/precoder.html>`_
* `User buffers and mapper <units/user_map.html>`_
* `Transmit samples <units/lvds_tx.html>`_
* `Register block <units/registers.html>`_
* `Fronthaul <units/fronthaul.html>`_

The documents are reStructuredText and build with docutils alone, one page
per file (for example ``python3 -m docutils doc/design.rst design.html``).
