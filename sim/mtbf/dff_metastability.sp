Metastability of an ASAP7 synchronizer flop
* Template: scripts/mtbf.py fills in the fields between @ signs before it runs the deck.

.include "@MODEL_CARD@"
.include "@CELL_NETLIST@"

.temp @TEMPERATURE@
.options klu reltol=1e-5 vntol=1e-8

.param supply=@SUPPLY@ ramp=@RAMP@ edge=@EDGE@ stop=@STOP@
.param offset=@OFFSET@ old=@OLD@ new=@NEW@ wire=@WIRE@

* Supply
vdd vdd 0 {supply}

* Clock: a first edge loads the old value, the second edge is the one under test
vclk clk 0 pwl(0 0 50p 0 {50p+ramp} {supply} 250p {supply} {250p+ramp} 0
+ {edge-ramp/2} 0 {edge+ramp/2} {supply})

* Data: one edge at offset from the tested clock edge, both measured at half supply
vdata d 0 pwl(0 {old} {edge+offset-ramp/2} {old} {edge+offset+ramp/2} {new})

* First stage, the inverter that follows its QN, and the second stage's D pin
xfirst 0 vdd @FIRST_STAGE@ @FLOP@
xinvert 0 vdd qn first_q INVx1_ASAP7_75t_L
xsecond 0 vdd @SECOND_STAGE@ @FLOP@

* Wire, and the scan input that a register-port first stage also drives
cwire qn 0 {wire}

.tran @STEP@ {stop}

.meas tran clock_edge when v(clk)={supply/2} rise=2
.meas tran data_edge when v(d)={supply/2} cross=1
.meas tran qn_final find v(qn) at={stop-1p}
.meas tran qn_cross when v(qn)={supply/2} cross=last
.meas tran q_cross when v(first_q)={supply/2} cross=last

.end
