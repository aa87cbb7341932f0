# Four-state run of the image in Icarus, second run, 2026-12-24

The sharing logic now registers its decisions, the core's units take registered copies of
`rst_core`, and the pin gates have a synchronizer of their own. Several of the new registers have
no reset (the core input data and labels in `fft_share`, the per-core direction and scale copies,
the routed labels and data), so we ran the four-state check of the first slot again on the working
tree of commit e425701, whose `rtl/` is that of 593030e:

```
python3 -m pytest tests/test_top_bench.py -m long -q
1 passed, 4 deselected in 1552.79s (0:25:52)
```

The run took longer than the first one (11 minutes) because four place-and-route jobs shared the
machine. The scenario and the check are those of `runs/2026-12-23-four-state`. Excerpt of the
event log:

```
lock 273.175 1 1 1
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
reset at the same times as in the first run. Only the first slot is simulated, so this says nothing
of later slots.
