Port-0 write into a level macro bit cell with the port-1 row left open

* One dual-port bit cell of the level macro (sky130_sram_1kbyte_1rw1r_32x256_8)
* is written on port 0 against its stored value. In the open-row case port 1
* keeps its word line on from an earlier read, with one of its bitlines at
* 0 V. In the fixed case port 1 was closed by the same edge, so its word line
* is off. The bit cell, precharge, column mux and write driver are the
* macro's own subcircuits.
*
* The case file, written by scripts/run_sram_open_row.sh in the run folder,
* loads the corner of the kit's models and the macro netlist, and sets:
*   supply     supply voltage of the corner (V)
*   load       capacitance of each bitline (F)
*   pulse      port-0 write pulse (s)
*   port1_open 1 for the open-row case, 0 for the fixed case
* and the temperature.
*
* Assumptions (the bitline load and write pulse are the design review's)
*   Every bitline, both ports, carries the same lumped load (60 or 150 fF).
*   The write pulse is the write driver's enable, 0.3 to 1.5 ns at half
*   supply with 50 ps edges, starting 0.1 ns after port 0's precharge is
*   released.
*   Port 0's word line rises with the enable and stays on after it, as the
*   macro keeps a selected row open until the port's next rising edge. Port
*   0's bitlines then float where the driver left them.
*   The cell holds 0 (q low) and port 0 writes 1. Port 1 was left on this row
*   long enough for the cell to pull its bitline on the q side to 0 V, while
*   the other one stays at the supply. Both port-1 bitlines float, because
*   port 1's precharge is off while its word line is on.
*   Port 0's word line, and port 1's in the open-row case, stay on for the
*   whole run, 20 ns past the write.
.include sram_open_row_case.spice

.param t_release = 1n
.param t_write = 1.1n
.param edge = 50p
.param t_written = {t_write + pulse + edge}
.param t_settled = {t_written + 20n}

* supply and controls
Vvdd vdd 0 {supply}
Vdin din0 0 {supply}
Vsel sel0 0 {supply}
Vprecharge p_en_bar0 0 PULSE(0 {supply} {t_release} {edge} {edge} 1u 2u)
Vwordline0 wl0 0 PULSE(0 {supply} {t_write} {edge} {edge} 1u 2u)
Venable w_en0 0 PULSE(0 {supply} {t_write} {edge} {edge} {pulse - edge} 1u)
Vwordline1 wl1 0 {port1_open * supply}

* cell under test
Xcell bl0 br0 bl1 br1 wl0 wl1 vdd 0 sky130_fd_bd_sram__openram_dp_cell

* port 0 write path
Xprecharge0 bl0 br0 p_en_bar0 vdd precharge_0
Xmux0 bl0 br0 bl_out0 br_out0 sel0 0 column_mux
Xdriver0 din0 bl_out0 br_out0 w_en0 vdd 0 sky130_fd_bd_sram__openram_write_driver

* port 1 bitlines, precharge off
Xprecharge1 bl1 br1 vdd vdd precharge_1

* bitline loads
Cbl0 bl0 0 {load}
Cbr0 br0 0 {load}
Cbl1 bl1 0 {load}
Cbr1 br1 0 {load}

* stored 0, port-1 bitline on the q side discharged
.ic v(xcell.q)=0 v(xcell.q_bar)={supply} v(bl1)=0 v(br1)={supply}

.tran 5p {t_settled + 0.5n}

* cell and bitlines at the end of the write, cell 20 ns later
.meas tran q_written FIND v(xcell.q) AT={t_written}
.meas tran q_bar_written FIND v(xcell.q_bar) AT={t_written}
.meas tran br0_written FIND v(br0) AT={t_written}
.meas tran bl1_written FIND v(bl1) AT={t_written}
.meas tran br1_written FIND v(br1) AT={t_written}
.meas tran q_settled FIND v(xcell.q) AT={t_settled}
.meas tran q_bar_settled FIND v(xcell.q_bar) AT={t_settled}

.end
