Worst paths
===========

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in each run's
sign-off folder), recovery and removal checks left out. Times in ns.

Base, fifth whole run (commit 593a478)::

   func setup slow_1p08V_125C: slack +0.7901 ns, u_lookup.word_b[3]_reg -> u_transform_b.product[6][16]_reg (arrival 10.7967, required 11.5868)
   func hold fast_1p32V_m40C: slack +0.0451 ns, scan_in[3] -> gen_bank[1].u_bank.forward_two[30]_reg (arrival 1.1681, required 1.1229)
   shift setup slow_1p08V_125C: slack +1.8711 ns, u_apb.address[2]_reg -> u_regs.coeff[0]_reg (arrival 7.6473, required 9.5184)
   shift hold fast_1p32V_m40C: slack +0.0451 ns, scan_in[3] -> gen_bank[1].u_bank.forward_two[30]_reg (arrival 1.1681, required 1.1229)

ECO revision on the fifth run's base (commit 06c191c)::

   func setup slow_1p08V_125C: slack +0.7702 ns, u_lookup.word_b[3]_reg -> u_transform_b.product[6][16]_reg (arrival 10.8151, required 11.5853)
   func hold fast_1p32V_m40C: slack +0.0442 ns, scan_in[3] -> gen_bank[1].u_bank.forward_two[30]_reg (arrival 1.1682, required 1.1240)
   shift setup slow_1p08V_125C: slack +1.9483 ns, u_apb.address[2]_reg -> u_regs.coeff[0]_reg (arrival 7.5686, required 9.5169)
   shift hold fast_1p32V_m40C: slack +0.0442 ns, scan_in[3] -> gen_bank[1].u_bank.forward_two[30]_reg (arrival 1.1682, required 1.1240)
