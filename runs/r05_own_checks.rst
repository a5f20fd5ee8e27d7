Own checks on the placed and synthesized netlists
=================================================

The scan shift simulation (``make check-scan``) ran on the placed database of
run r04 in Icarus with the kit's cell models. It traced each chain back from
its ``scan_out`` pin, shifted a 0101 pattern with a 32-bit marker through all
16 chains with ``test_mode`` and ``scan_en`` high, and counted the ``tclk``
edges at a line-domain flop::

   PASS chain_0 1648        (HCLK domain)
   PASS chain_1 1282        (SCLK domain, chains 1 to 3)
   PASS chain_4 1796        (line domain, chains 4 to 15)
   PASS chain_15 1790
   PASS scan_flops 27040
   PASS line_clock_edges 1916
   18 passed, 0 failed

Every chain stays in one clock domain and every scan flop is on a complete
chain. The line clock passed every ``tclk`` edge while the pattern toggled the
chains, so the clock cell's select cannot swallow shift pulses.

The four-state reset run (``make check-xprop``) ran on the netlist that the
flow synthesized from commit ``9d7d727``: all three resets low together for
100 ns, then released with the clocks running, and no control output was X
or Z in the next 2 us (12 passed, 0 failed). Before the clock cell's enables
came up on ``lclk_a`` under both resets, eight outputs stayed X in this run.

Each of these scripts was seen to fail on a doctored input: a scan netlist
with one chain link cut, and a netlist with the driver of ``ln_tx_valid``
cut.
