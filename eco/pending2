bench_random:dropstall_19  snapshot record 15 cut after 329 of 336 beats and snapshot record 16 cut at its latest start, at their 63-chip deadlines, when L falls from 671 to 63 chips with an 80-cycle recorder stall from chip 620 of period 15 (505 snapshot beats mismatched, 507 errors, every path record whole). The stall lies beyond the 59-cycle allowance that the specification, section 9.1, derives for this fall. The cuts come from the deadlines of the short periods, as section 3.10 specifies, not from the path list, and the case expects every record whole (csr_top testbench, section 7.1)
bench_random:dopstall_28  Doppler record of bank 1 lost without a beat (112 Doppler beats mismatched, 113 errors) when a 110-cycle recorder stall at L = 63 from chip 30 of period 8 holds the cut beat of bank 0 until period 10 has started, and the request of bank 2 replaces the one of bank 1, where the specification, section 3.10, sends a record that misses its deadline as one cut beat (csr_top testbench, section 5)
