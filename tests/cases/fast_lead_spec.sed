s/SRAM clock lead is 0\.8 ns at the slow corner/SRAM clock lead is 0.5 ns at the slow corner/
