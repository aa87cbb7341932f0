# Four-state run of the image in Icarus, third run, 2026-12-24

The PPS compares of the frame counters, the TX_SCALE write enables and the payload FIFO's held
read pointer are new registers, and the held PPS compares and settings have no reset. The FFT
rotators' products now come from the project's MULT18X18D model, whose registers start at zero. We
therefore ran the four-state check of the first slot again, on the working tree of commit d09a3fd:

```
python3 -m pytest tests/test_top_bench.py -m long -q
1 passed, 4 deselected in 557.20s (0:09:17)
```

Commit b7a1b0f, after this run, only leaves the multipliers' shift inputs open, which the model
does not read. The scenario and the check are those of `runs/2026-12-23-four-state`. Excerpt of
the event log:

```
reset 1783.750 0 0 1 0 0
reset 1794.750 0 0 0 0 0
status 37387.960 0 0 1 1
summary safe_level_errors 0
summary unknown_errors 0
summary frame_clock_errors0 0
summary frame_clock_errors1 0
summary script_errors 0
summary tx_frames 4
summary ended 1
end 52743.000
```

No control output was unknown out of reset or off its safe level in reset, and every domain left
reset at the same times as in the second run. Only the first slot is simulated, so this says
nothing of later slots.
