Trees balanced per domain
=========================

The trial ran on a branch of its own, which did not land in the
repository. Its changes are described here, and no flow file holds them.

The tree builder treats everything that ``tclk`` reaches through the test
clock muxes and the switch as one clock, and its latency balancing for TCLK
put 45 delay buffers on run r23's line tree to pad it towards the client
tree (*Jabiru-GMP specification*, section "Tree plan from the switch").
Hold between domains under TCLK is cut, and the skew targets hold per
domain, so that padding buys nothing. Trial t25 (branch
``t25-domain-trees``) takes the five test clock inputs off ``tclk`` in the
tree stage's first hook and joins them again in the second, so that each
tree is built and balanced under its own functional clock.

The trial ran the tree stage on r23's placed database (five threads), and
the stage was stopped before its timing repair, which does not touch the
clock nets, with the tree written by ``TREE_SNAPSHOT``. Both databases
were measured with ``scripts/check_clock_tree.tcl`` (placement estimates,
SS), r23's after its tree stage.

What the builder did
--------------------

The line tree now came under LCLK_A, but the builder then balanced LCLK_B
on its own as well, whose root also reaches the switch::

    [INFO CTS-0033] Balancing latency for clock LCLK_B
    [INFO CTS-0036]  inserted 355 delay buffers
    [INFO CTS-0033] Balancing latency for clock LCLK_A
    [INFO CTS-0036]  inserted 84 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 451

Run r23's tree had 110 delay buffers (74 for TCLK, 36 for SCLK). The line
registers now pass two to six delay buffers (``scripts/clock_tree_stages.tcl``),
where r23's passed up to four.

Result
------

.. list-table:: Tree stage, rate A unless named
   :header-rows: 1

   * - Figure
     - r23
     - t25
   * - LCLK insertion
     - 465.2 ps
     - 483.9 ps
   * - LCLK skew
     - 93.9 ps
     - 100.6 ps
   * - SCLK skew
     - 120.2 ps
     - 161.9 ps
   * - HCLK skew
     - 97.7 ps
     - 97.7 ps
   * - Line tree in scan shift, skew
     - 93.9 ps
     - 93.4 ps
   * - Client tree in scan shift, skew
     - 115.1 ps
     - 143.0 ps

Every tree figure but the line skew in scan shift got worse, so the
change is not taken into the flow. This is the fourth attempt at the
clock tree targets, and it shows that the builder's balancing cannot be
steered by which clock owns a tree: once the line tree stands alone, the
balancing of LCLK_A and of LCLK_B (through the switch) adds more delay
buffers than the TCLK balancing did. Neither the routed stages nor the
stage's timing repair were run, and the hold buffer count of the trial is
not known.
