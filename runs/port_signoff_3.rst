Partition sign-off with the test_mode run
=========================================

The partition's database from port-signoff-2 (flow of commit 12e7e42, whose partition flow files are unchanged since but for a comment) was signed off whole with the bench of commit b543450, which adds the ``test_mode`` run and gives ``scan_clk`` its 10 ns period: ``signoff run signoff/wlp_port.toml -j 4 --record --out build/signoff/wlp_port``. It is the partition's first SIGNOFF PASS::

    PASS  gatesim      24 of 24 items passed, 1750 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wlp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

An earlier whole run of the same database (``build/signoff/port_final``) failed only ``gatesim``, because the bench was being edited while that run read it and did not build. It decided nothing about the design.

======================================= ============== ==============
Figure                                  port-signoff-2 port-signoff-3
======================================= ============== ==============
Verdict                                 OPEN (record)  PASS
Setup slack, SS / TT / FF               +38.6 / +117.3 / +153.8 ps (both runs)
Hold slack, SS / TT / FF                +28.1 / +15.5 / +7.6 ps (both runs)
Branch coverage                         98.6%          100%
Mutants, all / control                  30 of 30, 18 of 20 (both runs)
core_clk and se_clk mean arrival (SS)   152.5 ps, 235.8 ps
Clock skew, port skew                   19.8 ps, 11.1 ps
Static IR drop, VDD / VSS               0.19% / 0.17%
DRC, LVS                                clean
======================================= ============== ==============

The two control mutants that survive (the reset value of the se reset handshake's settle counter and the release term of the write-open decode in ``wlp_async_fifo``) move the rise of ``batch_ready`` after an se reset by one se_clk cycle, earlier or later. The interface gives only an upper bound for that rise, which both mutants keep at every supported se_clk, so no test at the ports can tell them from the design. They stay listed.
