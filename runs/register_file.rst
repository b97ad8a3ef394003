Register file report
====================

Database 5_final.odb (written 2026-12-21 17:26 UTC), layout stage stamp 4f6e0d375a0b, repository 01d7195. Slow corner (1.08 V, 125 C), flow constraints with their derates, clocks propagated, parasitics extracted (slow_1p08V_125C.spef).

======================================  ==========  ===========================
Cells                                   Area (um2)  Share of standard-cell area
======================================  ==========  ===========================
u_register_file (10716 of 43676 cells)  160761      20.2 %
======================================  ==========  ===========================

Read ports are timed through their read data, so the address, entry and write-through paths all count. Write ports are timed through their data, address and enable into the entries and their clock gates.

============  ======================  ====================================  ================================================================
Port          Worst setup slack (ns)  Startpoint                            Endpoint
============  ======================  ====================================  ================================================================
read port 0   -5.205                  read_select[31]$_SDFF_PN0_/Q          u_lane[0].operand_a[6]$_DFF_P_/D
read port 1   -5.991                  read_select[43]$_SDFF_PP0_/Q          u_lane[0].u_multiply.u_booth_rows.gen_row[2].increment$_DFF_P_/D
read port 2   -5.247                  read_select[80]$_SDFF_PN0_/Q          u_lane[1].operand_a[4]$_DFF_P_/D
read port 3   -6.626                  read_select[100]$_SDFF_PP0_/Q         u_lane[1].operand_b[14]$_DFF_P_/D
read port 4   -3.002                  load_source[0]$_DFF_PN0_/Q            u_lane[1].operand_c[4]$_DFF_P_/D
write port 0  -1.272                  lane_result_destination[0]$_DFF_P_/Q  u_register_file/entry[563]$_DFF_P_/D
write port 1  -2.570                  u_lane[1].result_write$_DFF_PN0_/Q    u_register_file/entry[517]$_DFF_P_/D
write port 2  -2.554                  load_source[1]$_DFF_PN0_/Q            u_register_file/entry[889]$_DFF_P_/D
============  ======================  ====================================  ================================================================
