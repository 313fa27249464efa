Decap cell capacitance and leakage
* ====================================================================
* decap_cap.sp  Decap cell capacitance and leakage
* ====================================================================

* Corner (model section, temperature, supply) and the cells, both
* written by the runner into the run folder
.include corner.sp
.include cells.sp

* ------------------------------------------------------------------
* One cell on each supply
* ------------------------------------------------------------------

* The ramp runs 50 mV either side of the supply, up and back down, so
* the leakage cancels in the difference of the two currents
.param step = 0.05
.param ramp = 10n

Vdd4 vdd4 0 dc {supply} ac 1 pwl(0 {supply-step} {ramp} {supply+step} {2*ramp} {supply-step})
X4 vdd4 0 sg13g2_decap_4

Vdd8 vdd8 0 dc {supply} ac 1 pwl(0 {supply-step} {ramp} {supply+step} {2*ramp} {supply-step})
X8 vdd8 0 sg13g2_decap_8

.csparam supply = {supply}
.csparam slope = {2*step/ramp}
.csparam half = {ramp/2}
.csparam back = {3*ramp/2}

.control
set noaskquit

* Leakage
op
let leak4 = -i(vdd4)
let leak8 = -i(vdd8)
echo "DECAP_LEAK sg13g2_decap_4 $&leak4 A"
echo "DECAP_LEAK sg13g2_decap_8 $&leak8 A"

* Small-signal capacitance at 1 MHz and 100 MHz
ac lin 1 1meg 1meg
let ac4 = imag(-i(vdd4)) / (2 * pi * frequency)
let ac8 = imag(-i(vdd8)) / (2 * pi * frequency)
echo "DECAP_AC1M sg13g2_decap_4 $&ac4 F"
echo "DECAP_AC1M sg13g2_decap_8 $&ac8 F"
ac lin 1 100meg 100meg
let ac4 = imag(-i(vdd4)) / (2 * pi * frequency)
let ac8 = imag(-i(vdd8)) / (2 * pi * frequency)
echo "DECAP_AC100M sg13g2_decap_4 $&ac4 F"
echo "DECAP_AC100M sg13g2_decap_8 $&ac8 F"

* C = I / (dV/dt), at the supply on the way up and down
tran 10p 20n
meas tran up4 find i(vdd4) at=$&half
meas tran down4 find i(vdd4) at=$&back
meas tran up8 find i(vdd8) at=$&half
meas tran down8 find i(vdd8) at=$&back
let ramp4 = (down4 - up4) / (2 * slope)
let ramp8 = (down8 - up8) / (2 * slope)
echo "DECAP_RAMP sg13g2_decap_4 $&ramp4 F"
echo "DECAP_RAMP sg13g2_decap_8 $&ramp8 F"
quit 0
.endc

.end
