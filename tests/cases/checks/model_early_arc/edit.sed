# drop the timing group of irq that carries the early clock-to-output times
/pin("irq") {/,/pin("m_axis_cd_tlast") {/{
  /^      timing() {$/{
    N
    N
    N
    /sdf_cond/{
      :group
      N
      /\n      }$/!bgroup
      d
    }
  }
}
