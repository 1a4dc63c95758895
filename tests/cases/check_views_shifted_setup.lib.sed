# Set the setup of fe_word_3[17] against clk_fe to 0 ns, about 3 ns later than the block's at slow
/pin("fe_word_3\[17\]")/,/^    }$/{
  /timing_type : setup_rising/,/values/s/values("[^"]*")/values("0.00000")/
}
