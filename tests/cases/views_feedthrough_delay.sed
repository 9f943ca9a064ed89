/pin("evt_e_tag\[[0-9]*\]")/,/^    }$/{
  /cell_rise\|cell_fall/,/values(/{
    /values(/s/\([",]\) *\([0-9]\)/\11\2/g
  }
}
