# Four-state run of the image in Icarus, 2026-12-23

The release asks for a short four-state run that shows no unknown control output after reset. This
is the first run of it on the integrated image. The sources are commit 9fa070f, cloned fresh, and
the run is the `long` test itself:

```
python3 -m pytest -m long -v tests/test_top_bench.py::test_four_state_first_slot
tests/test_top_bench.py::test_four_state_first_slot PASSED
1 passed in 677.11s (0:11:17)
```

It builds `tb_top` with Icarus Verilog 13.0 (`-g2012`, `run.build_icarus`) and runs the scenario
`build_first_slot`: power-up, the PLL locks, configuration, CONFIG_VALID, the first PPS edge and the
first slot. The bench counts, on every oscillator cycle, a clk_core control output (`tr_tx`,
`pa_en`, `dac_tx_en`, the beam bus) or a clk_sys one (`host_miso`, `host_irq_n`, `phy_reset_n`,
`phy_mdc`, `rgmii_tx_ctl`) that is unknown while its domain is out of reset, and every output off
its safe level while the domain is in reset. `check.check_four_state` fails on either count, on a
domain that never leaves reset and on a run that does not reach its end.

Excerpt of the run's event log (times in microseconds):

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

All five domains left reset by 1.79 ms, and the run ended at 52.7 ms of simulated time.

The check itself is seen to fail in `test_four_state_check_sees_an_unknown_output`, which builds
the bench with the pattern test core and `PATTERN_FAULTS` in Icarus, where `beam_data` is driven
unknown; that test runs in CI (about a minute). Not covered: outputs of the datapath (DAC lanes,
which carry data, not control), and any slot after the first.
