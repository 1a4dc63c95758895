# Move link_strobe from the east edge to the middle of the north edge of the 4656.96 um high die
/^  PIN link_strobe$/,/^  END link_strobe$/s/RECT .*/RECT  933.12 4656.76 933.84 4656.96 ;/
