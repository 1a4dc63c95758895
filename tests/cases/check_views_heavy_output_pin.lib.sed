# Give link_word[16] 100 fF of pin capacitance, which puts its clock-to-output about 0.1 ns later at slow
/pin("link_word\[16\]")/,/capacitance/s/capacitance : .*;/capacitance : 0.1000;/
