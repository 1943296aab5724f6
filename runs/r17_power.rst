==============================================
R17 power: power by group and its activity
==============================================

This record gives the standard-cell power of run R17's final database at
idle, quarter and full load, split by group, with the activity behind
each figure. R17 is the best routed block so far; it is not signed off
(R17 record). The figures were made by ``make power-report`` at commit
f450488, reading R17's ``6_final.odb``, the parasitics that OpenRCX
extracted from it for R17's own power-ratio check, and a power-ratio
check run at commit cdc279a on the same database (``POWER_FROM``), which
passed::

    SS 0.63 V 100 C: idle 7.3 %, quarter 27.2 % of workload (budgets 15 % and 40 %)
    TT 0.7 V 25 C:   idle 4.3 %, quarter 25.3 %
    POWER RATIOS PASS

The report names the database, the parasitics and the activity in its
first lines (build-folder paths, left out here). Macro power comes from
the fakeram views, which exist at 0.7 V 25 C only and are used at both
corners: it is an estimate and is left out of the ratios. The activity
files (one dump per bench run over its power window) are rebuilt by
``make check-power`` and are not committed.

Report
------

::

    
    SS 0.63 V 100 C, power in mW
    run          clock  sequential  combinational  leakage    cells  ratio %  budget %   macros (estimate)
    ------------------------------------------------------------------------------------------------------
    idle         1.082       0.331          0.000    1.179    2.593      7.3      15.0              30.224
    quarter      2.358       2.684          3.707    0.960    9.708     27.2      40.0              30.237
    workload     6.801      11.029         17.010    0.912   35.753    100.0                        30.317
    
    TT 0.7 V 25 C, power in mW
    run          clock  sequential  combinational  leakage    cells  ratio %  budget %   macros (estimate)
    ------------------------------------------------------------------------------------------------------
    idle         1.329       0.399          0.000    0.119    1.847      4.3      15.0              30.224
    quarter      2.907       3.285          4.540    0.096   10.827     25.3      40.0              30.237
    workload     8.407      13.500         20.801    0.092   42.799    100.0                        30.317
    
    Clock gates: clocked % is the share of root clock cycles in which the gate's output pulses (its latched enable high), the mean over the gates of a group.
    level  group                                              gates clock in                                      idle   quarter  workload
    --------------------------------------------------------------------------------------------------------------------------------------
    1      u_ahb.u_gate_request                                   1 hclk                                           0.0       0.0       0.0
    1      u_gate_datapath                                        1 clk                                            0.0      62.1      99.2
    1      u_gate_tables                                          2 clk                                            0.0       0.0       0.0
    1      u_ingress.u_gate_input                                 1 clk                                            0.0      23.8      97.9
    1      u_map.g_macro[*].u_gate_desc                           8 clk                                            0.0       4.8      33.4
    1      u_regs.g_counter[*].u_gate                             9 clk                                            0.0       1.1       7.4
    2      g_extractor[*].u_extractor.u_gate_unit                16 u_gate_datapath                                0.0      14.4      74.9
    2      g_header[*].u_gate_header                              4 u_gate_datapath                                0.0       4.8      33.4
    2      u_map.u_gate_rdata                                     1 u_gate_tables                                  0.0       0.0       0.0
    2      u_mbist.u_gate_engine                                  1 u_gate_tables                                  0.0       0.0       0.0
    2      u_metadata.u_gate_unit                                 1 u_gate_datapath                                0.0       9.5      65.9
    2      u_realigner.u_gate_unit                                1 u_gate_datapath                                0.0      57.9      99.1
    2      u_regs.u_gate_access                                   1 u_gate_tables                                  0.0       0.0       0.0
    2      u_regs.u_gate_rdata                                    1 u_gate_tables                                  0.0       0.0       0.0
    2      u_regs.u_gate_stage                                    1 u_gate_tables                                  0.0       0.0       0.0
    2      u_strip.u_gate_rdata                                   1 u_gate_tables                                  0.0       0.0       0.0
    2      u_strip.u_gate_unit                                    1 u_gate_datapath                                0.0      19.1      80.9
    3      g_extractor[*].u_extractor.g_pass1.u_gate_field1      16 g_extractor[*].u_extractor.u_gate_unit         0.0       4.8      33.4
    3      g_extractor[*].u_extractor.u_gate_field0              16 g_extractor[*].u_extractor.u_gate_unit         0.0       4.8      33.4
    3      g_extractor[*].u_extractor.u_gate_window              16 g_extractor[*].u_extractor.u_gate_unit         0.0       9.6      66.7
    3      u_metadata.g_entry[*].u_gate_entry                     2 u_metadata.u_gate_unit                         0.0       2.4      16.7
    3      u_metadata.u_gate_output                               1 u_metadata.u_gate_unit                         0.0       4.8      33.4
    3      u_realigner.g_entry[*].u_gate_entry                    8 u_realigner.u_gate_unit                        0.0       3.0      12.2
    3      u_realigner.u_gate_header                              1 u_realigner.u_gate_unit                        0.0       4.8      33.4
    3      u_realigner.u_gate_output                              1 u_realigner.u_gate_unit                        0.0      19.7      67.9
    3      u_realigner.u_gate_stage1                              1 u_realigner.u_gate_unit                        0.0      19.7      67.9
    3      u_realigner.u_gate_stage2                              1 u_realigner.u_gate_unit                        0.0      19.7      67.9
    3      u_strip.u_gate_s3                                      1 u_strip.u_gate_unit                            0.0       4.8      33.4
    3      u_strip.u_gate_s5                                      1 u_strip.u_gate_unit                            0.0       4.8      33.4
    3      u_strip.u_gate_s6                                      1 u_strip.u_gate_unit                            0.0       4.8      33.4
    3      u_strip.u_gate_s7                                      1 u_strip.u_gate_unit                            0.0       4.8      33.4
    
    Macros: enabled % is the share of the macro's clock cycles with ce_in high at the rising edge.
    macro                                              count      idle   quarter  workload
    --------------------------------------------------------------------------------------
    fakeram7_256x32                                        1       0.0       4.8      33.4
    fakeram_256x64                                         8       0.0       4.8      33.4
    
    Signal nets: nets driven by a cell output or a block input outside the clock network, with their mean toggles per clk cycle.
    run             window (ns) clk cycles     nets    toggles  per net and cycle
    -----------------------------------------------------------------------------
    idle           733.9-1067.1        400    66636          0             0.0000
    quarter       1217.0-3823.5       3129    66636    9644205             0.0463
    workload      1217.0-2614.8       1678    66636   22979638             0.2055
    clock nets left out: 204; instances without ports in the dumps: 0 (idle), 0 (quarter), 0 (workload)
    
Reading
-------

- At idle no clock gate opens and no macro is enabled. Idle power is the
  ungated trunk's clock power (1.08 mW at SS) and leakage (1.18 mW at
  SS, 0.12 mW at TT); leakage at SS is ten times that at TT, so SS binds
  the idle ratio, as section 7.2 of the specification expects.
- At quarter load the datapath gate is open 62.1% of the cycles, more
  than the quarter of line rate, since it stays open while any datapath
  unit is busy with a packet; the extractors' unit gates average 14.4%.
- Combinational power is the largest part at full load (17.0 of 35.8 mW
  at SS), then sequential (11.0 mW) and clock (6.8 mW).

Not done: the same report on a signed-off database, which does not yet
exist.
