Worst paths
===========

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in each run's
sign-off folder), recovery and removal checks left out. Times in ns.

Base, sixth whole run (commit 77b5782)::

   func setup slow_1p08V_125C: slack +0.6389 ns, ev_data[32] -> u_ingest.event_data[32]_reg (arrival 11.2327, required 11.8716)
   func hold fast_1p32V_m40C: slack +0.0856 ns, gen_bank[1].u_bank.access_value[20]_reg -> u_crossbar.gen_register[1].value[19]_reg (arrival 1.1736, required 1.0880)
   shift setup slow_1p08V_125C: slack +1.8989 ns, u_apb.address[2]_reg -> u_regs.coeff[0]_reg (arrival 7.6176, required 9.5165)
   shift hold fast_1p32V_m40C: slack +0.0856 ns, gen_bank[1].u_bank.access_value[20]_reg -> u_crossbar.gen_register[1].value[19]_reg (arrival 1.1736, required 1.0880)

ECO revision, sixth whole run (commit 77b5782)::

   func setup slow_1p08V_125C: slack +0.6396 ns, ev_data[32] -> u_ingest.event_data[32]_reg (arrival 11.2333, required 11.8729)
   func hold fast_1p32V_m40C: slack +0.0856 ns, gen_bank[1].u_bank.access_value[20]_reg -> u_crossbar.gen_register[1].value[19]_reg (arrival 1.1742, required 1.0886)
   shift setup slow_1p08V_125C: slack +1.8330 ns, u_apb.address[2]_reg -> u_regs.coeff[0]_reg (arrival 7.6835, required 9.5165)
   shift hold fast_1p32V_m40C: slack +0.0856 ns, gen_bank[1].u_bank.access_value[20]_reg -> u_crossbar.gen_register[1].value[19]_reg (arrival 1.1742, required 1.0886)

Compact derivative of release 1.1, seventh whole run (commit 1b9a615)::

   func setup slow_1p08V_125C: slack +0.0567 ns, u_lookup.word_a[4]_reg -> u_transform_a.product[0][18]_reg (arrival 11.5907, required 11.6473)
   func hold fast_1p32V_m40C: slack +0.0747 ns, gen_bank[0].u_bank.add_value[15]_reg -> gen_bank[2].u_bank.access_address[9]_reg (arrival 1.1604, required 1.0857)
   shift setup slow_1p08V_125C: slack +1.0863 ns, u_apb.address[6]_reg -> u_regs.coeff[15]_reg (arrival 8.3811, required 9.4673)
   shift hold fast_1p32V_m40C: slack +0.0747 ns, gen_bank[0].u_bank.add_value[15]_reg -> gen_bank[2].u_bank.access_address[9]_reg (arrival 1.1604, required 1.0857)

The derivative's setup path leaves table A's word register with 1.21 ns of
slew on 192.5 fF and reaches transform A's first partial product through a
NAND2 of 0.97 ns; the hold path is a bank's add value into another bank's
access address scan input, in a chain that the derivative's placement
ordered.

Compact derivative of release 1.2, eighth whole run (commit 8fe6507)::

   func setup slow_1p08V_125C: slack +0.1799 ns, u_lookup.word_b[1]_reg -> u_transform_b.product[3][22]_reg (arrival 11.4587, required 11.6386)
   func hold fast_1p32V_m40C: slack +0.0810 ns, gen_bank[5].u_bank.read_data[19]_reg -> gen_bank[5].u_bank.forward_one[19]_reg (arrival 1.2346, required 1.1536)
   shift setup slow_1p08V_125C: slack +1.7055 ns, u_apb.write_reg -> u_regs.coeff[39]_reg (arrival 7.8440, required 9.5495)
   shift hold fast_1p32V_m40C: slack +0.0810 ns, gen_bank[5].u_bank.read_data[19]_reg -> gen_bank[5].u_bank.forward_one[19]_reg (arrival 1.2346, required 1.1536)

Metal-only revision, eighth whole run (commit 8fe6507)::

   func setup slow_1p08V_125C: slack +0.1800 ns, u_lookup.word_b[1]_reg -> u_transform_b.product[3][22]_reg (arrival 11.4588, required 11.6387)
   func hold fast_1p32V_m40C: slack +0.0829 ns, u_crossbar.gen_register[4].value[28]_reg -> u_crossbar.gen_register[5].value[12]_reg (arrival 1.1944, required 1.1114)
   shift setup slow_1p08V_125C: slack +1.6749 ns, u_apb.write_reg -> u_regs.coeff[39]_reg (arrival 7.8745, required 9.5494)
   shift hold fast_1p32V_m40C: slack +0.0829 ns, u_crossbar.gen_register[4].value[28]_reg -> u_crossbar.gen_register[5].value[12]_reg (arrival 1.1944, required 1.1114)

The re-laid derivative's setup path leaves table B's word register on
20.6 fF and reaches transform B's partial product; the metal-only revision
keeps it to 0.1 ps. Both hold paths are scan inputs of bank and crossbar
registers, at 0.081 and 0.083 ns, above the specification's 0.05 ns.
