decap cell capacitance, typical corner
* ==============================================================================
* decap_cap.sp : capacitance and leakage of the kit's decap cells
* ==============================================================================

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* One supply per cell
V4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8

* Capacitance from the reactive current, leakage from the bias point
.control
ac lin 3 1meg 10meg
let c4 = -imag(i(V4)) / (2 * pi * frequency)
let c8 = -imag(i(V8)) / (2 * pi * frequency)
print real(c4) real(c8)
op
print i(V4) i(V8)
.endc
.end
