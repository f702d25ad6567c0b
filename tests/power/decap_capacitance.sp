* sg13g2_decap_4 and sg13g2_decap_8 between VDD and VSS at 1.2 V, typical corner, 25 C

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* each supply sits at 1.2 V, steps by 10 mV at 10 ns for the transient, and carries 1 V for the small-signal run
vdd4 vdd4 0 dc 1.2 ac 1 pwl(0 1.2 10n 1.2 10.1n 1.21 40n 1.21)
xdecap4 vdd4 0 sg13g2_decap_4
vdd8 vdd8 0 dc 1.2 ac 1 pwl(0 1.2 10n 1.2 10.1n 1.21 40n 1.21)
xdecap8 vdd8 0 sg13g2_decap_8

.control
op
let leakage4 = -i(vdd4) * 1.2 * 1e12
let leakage8 = -i(vdd8) * 1.2 * 1e12
echo "leakage (pW)            decap_4 $&leakage4  decap_8 $&leakage8"

* small signal at 1 MHz, where the channel resistance is negligible
ac lin 1 1meg 1meg
let small4 = -imag(i(vdd4)) / (2 * pi * 1e6) * 1e15
let small8 = -imag(i(vdd8)) / (2 * pi * 1e6) * 1e15
echo "C small signal (fF)     decap_4 $&small4  decap_8 $&small8"

* charge of the 10 mV step, less the leakage that flows meanwhile
tran 10p 40n
meas tran charge4 integ i(vdd4) from=9n to=39n
meas tran charge8 integ i(vdd8) from=9n to=39n
meas tran rest4 find i(vdd4) at=39n
meas tran rest8 find i(vdd8) at=39n
let step4 = -(charge4 - rest4 * 30n) / 0.01 * 1e15
let step8 = -(charge8 - rest8 * 30n) / 0.01 * 1e15
echo "C 10 mV step (fF)       decap_4 $&step4  decap_8 $&step8"
.endc

.end
