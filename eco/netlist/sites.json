{
  "top": "itm_eco1_patch",
  "files": [
    "eco/netlist/itm_eco1_patch.sv",
    "eco/netlist/itm_eco1_curve_generator.sv",
    "eco/netlist/itm_eco1_histogram.sv",
    "eco/netlist/itm_eco1_zone_stats.sv",
    "build/eco1/source/rtl/itm_tag_scrub.sv"
  ],
  "clock": "clk",
  "inputs": {
    "rst_n_qn": {
      "register_n": "u_curve_generator.rst_n$_DFF_P_"
    },
    "state_qn[0]": {
      "register_n": "u_curve_generator.state\\[0\\]$_SDFFE_PN0P_"
    },
    "state_qn[1]": {
      "register_n": "u_curve_generator.state\\[1\\]$_SDFFE_PP0P_"
    },
    "state_qn[2]": {
      "register_n": "u_curve_generator.state\\[2\\]$_SDFFE_PP0P_"
    },
    "sof_accepted_qn": {
      "register_n": "sof_accepted$_SDFF_PN0_"
    },
    "frame_tag_qn[0]": {
      "register_n": "frame_tag\\[0\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[1]": {
      "register_n": "frame_tag\\[1\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[2]": {
      "register_n": "frame_tag\\[2\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[3]": {
      "register_n": "frame_tag\\[3\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[4]": {
      "register_n": "frame_tag\\[4\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[5]": {
      "register_n": "frame_tag\\[5\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[6]": {
      "register_n": "frame_tag\\[6\\]$_SDFFE_PN0P_"
    },
    "frame_tag_qn[7]": {
      "register_n": "frame_tag\\[7\\]$_SDFFE_PN0P_"
    },
    "luma_valid_qn": {
      "register_n": "luma_valid$_SDFF_PN0_"
    },
    "histogram_read_valid_qn": {
      "register_n": "u_histogram.read_valid$_SDFF_PN0_"
    },
    "histogram_data_valid_qn": {
      "register_n": "u_histogram.data_valid$_SDFF_PN0_"
    },
    "histogram_add_valid_qn": {
      "register_n": "u_histogram.add_valid$_SDFF_PN0_"
    },
    "histogram_write_valid_qn": {
      "register_n": "u_histogram.write_valid$_SDFF_PN0_"
    },
    "bin_tag_qn[0]": {
      "register_n": "bin_word\\[56\\]$_DFFE_PP_"
    },
    "bin_tag_qn[1]": {
      "register_n": "bin_word\\[57\\]$_DFFE_PP_"
    },
    "bin_tag_qn[2]": {
      "register_n": "bin_word\\[58\\]$_DFFE_PP_"
    },
    "bin_tag_qn[3]": {
      "register_n": "bin_word\\[59\\]$_DFFE_PP_"
    },
    "bin_tag_qn[4]": {
      "register_n": "bin_word\\[60\\]$_DFFE_PP_"
    },
    "bin_tag_qn[5]": {
      "register_n": "bin_word\\[61\\]$_DFFE_PP_"
    },
    "bin_tag_qn[6]": {
      "register_n": "bin_word\\[62\\]$_DFFE_PP_"
    },
    "bin_tag_qn[7]": {
      "register_n": "bin_word\\[63\\]$_DFFE_PP_"
    },
    "zone_previous_valid_qn": {
      "register_n": "u_histogram.read_valid$_SDFF_PN0_"
    },
    "zone_job_pending_qn": {
      "register_n": "u_zone_stats.job_pending$_SDFFE_PN0P_"
    },
    "zone_read_valid_qn": {
      "register_n": "u_zone_stats.read_valid$_SDFF_PN0_"
    },
    "zone_merge_valid_qn": {
      "register_n": "u_zone_stats.merge_valid$_SDFF_PN0_"
    },
    "zone_add_valid_qn": {
      "register_n": "u_zone_stats.add_valid$_SDFF_PN0_"
    },
    "zone_write_valid_qn": {
      "register_n": "u_zone_stats.write_valid$_SDFF_PN0_"
    },
    "zone_tag_qn[0]": {
      "register_n": "u_curve_generator.zone_word\\[56\\]$_DFFE_PP_"
    },
    "zone_tag_qn[1]": {
      "register_n": "u_curve_generator.zone_word\\[57\\]$_DFFE_PP_"
    },
    "zone_tag_qn[2]": {
      "register_n": "u_curve_generator.zone_word\\[58\\]$_DFFE_PP_"
    },
    "zone_tag_qn[3]": {
      "register_n": "u_curve_generator.zone_word\\[59\\]$_DFFE_PP_"
    },
    "zone_tag_qn[4]": {
      "register_n": "u_curve_generator.zone_word\\[60\\]$_DFFE_PP_"
    },
    "zone_tag_qn[5]": {
      "register_n": "u_curve_generator.zone_word\\[61\\]$_DFFE_PP_"
    },
    "zone_tag_qn[6]": {
      "register_n": "u_curve_generator.zone_word\\[62\\]$_DFFE_PP_"
    },
    "zone_tag_qn[7]": {
      "register_n": "u_curve_generator.zone_word\\[63\\]$_DFFE_PP_"
    },
    "old_histogram_read": {
      "pin": "u_histogram.u_sram.u_macro/ren_in"
    },
    "old_histogram_read_address[0]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[0]"
    },
    "old_histogram_read_address[1]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[1]"
    },
    "old_histogram_read_address[2]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[2]"
    },
    "old_histogram_read_address[3]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[3]"
    },
    "old_histogram_read_address[4]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[4]"
    },
    "old_histogram_read_address[5]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[5]"
    },
    "old_histogram_read_address[6]": {
      "pin": "u_histogram.u_sram.u_macro/raddr_in[6]"
    },
    "old_histogram_write": {
      "pin": "u_histogram.u_sram.u_macro/wen_in"
    },
    "old_histogram_write_address[0]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[0]"
    },
    "old_histogram_write_address[1]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[1]"
    },
    "old_histogram_write_address[2]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[2]"
    },
    "old_histogram_write_address[3]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[3]"
    },
    "old_histogram_write_address[4]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[4]"
    },
    "old_histogram_write_address[5]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[5]"
    },
    "old_histogram_write_address[6]": {
      "pin": "u_histogram.u_sram.u_macro/waddr_in[6]"
    },
    "old_histogram_write_tag[0]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[56]"
    },
    "old_histogram_write_tag[1]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[57]"
    },
    "old_histogram_write_tag[2]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[58]"
    },
    "old_histogram_write_tag[3]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[59]"
    },
    "old_histogram_write_tag[4]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[60]"
    },
    "old_histogram_write_tag[5]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[61]"
    },
    "old_histogram_write_tag[6]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[62]"
    },
    "old_histogram_write_tag[7]": {
      "pin": "u_histogram.u_sram.u_macro/wdata_in[63]"
    },
    "old_histogram_read_issued_next": {
      "pin": "u_histogram.u_sram.read_issued$_DFF_P_/D"
    },
    "old_zone_enable": {
      "pin": "u_zone_stats.u_sram.u_macro/ce_in"
    },
    "old_zone_write": {
      "pin": "u_zone_stats.u_sram.u_macro/we_in"
    },
    "old_zone_address[0]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[0]"
    },
    "old_zone_address[1]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[1]"
    },
    "old_zone_address[2]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[2]"
    },
    "old_zone_address[3]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[3]"
    },
    "old_zone_address[4]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[4]"
    },
    "old_zone_address[5]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[5]"
    },
    "old_zone_address[6]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[6]"
    },
    "old_zone_address[7]": {
      "pin": "u_zone_stats.u_sram.u_macro/addr_in[7]"
    },
    "old_zone_write_tag[0]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[56]"
    },
    "old_zone_write_tag[1]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[57]"
    },
    "old_zone_write_tag[2]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[58]"
    },
    "old_zone_write_tag[3]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[59]"
    },
    "old_zone_write_tag[4]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[60]"
    },
    "old_zone_write_tag[5]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[61]"
    },
    "old_zone_write_tag[6]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[62]"
    },
    "old_zone_write_tag[7]": {
      "pin": "u_zone_stats.u_sram.u_macro/wd_in[63]"
    },
    "old_mean_pending_next": {
      "pin": "u_curve_generator.mean_pending$_SDFF_PN0_/D"
    }
  },
  "outputs": {
    "histogram_read": [
      {
        "pin": "u_histogram.u_sram.u_macro/ren_in"
      }
    ],
    "histogram_read_address[0]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[0]"
      }
    ],
    "histogram_read_address[1]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[1]"
      }
    ],
    "histogram_read_address[2]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[2]"
      }
    ],
    "histogram_read_address[3]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[3]"
      }
    ],
    "histogram_read_address[4]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[4]"
      }
    ],
    "histogram_read_address[5]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[5]"
      }
    ],
    "histogram_read_address[6]": [
      {
        "pin": "u_histogram.u_sram.u_macro/raddr_in[6]"
      }
    ],
    "histogram_write": [
      {
        "pin": "u_histogram.u_sram.u_macro/wen_in"
      }
    ],
    "histogram_write_address[0]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[0]"
      }
    ],
    "histogram_write_address[1]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[1]"
      }
    ],
    "histogram_write_address[2]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[2]"
      }
    ],
    "histogram_write_address[3]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[3]"
      }
    ],
    "histogram_write_address[4]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[4]"
      }
    ],
    "histogram_write_address[5]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[5]"
      }
    ],
    "histogram_write_address[6]": [
      {
        "pin": "u_histogram.u_sram.u_macro/waddr_in[6]"
      }
    ],
    "histogram_write_tag[0]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[56]"
      }
    ],
    "histogram_write_tag[1]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[57]"
      }
    ],
    "histogram_write_tag[2]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[58]"
      }
    ],
    "histogram_write_tag[3]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[59]"
      }
    ],
    "histogram_write_tag[4]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[60]"
      }
    ],
    "histogram_write_tag[5]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[61]"
      }
    ],
    "histogram_write_tag[6]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[62]"
      }
    ],
    "histogram_write_tag[7]": [
      {
        "pin": "u_histogram.u_sram.u_macro/wdata_in[63]"
      }
    ],
    "histogram_read_issued_next": [
      {
        "pin": "u_histogram.u_sram.read_issued$_DFF_P_/D"
      }
    ],
    "zone_enable": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/ce_in"
      }
    ],
    "zone_write": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/we_in"
      }
    ],
    "zone_address[0]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[0]"
      }
    ],
    "zone_address[1]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[1]"
      }
    ],
    "zone_address[2]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[2]"
      }
    ],
    "zone_address[3]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[3]"
      }
    ],
    "zone_address[4]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[4]"
      }
    ],
    "zone_address[5]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[5]"
      }
    ],
    "zone_address[6]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[6]"
      }
    ],
    "zone_address[7]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/addr_in[7]"
      }
    ],
    "zone_write_tag[0]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[56]"
      }
    ],
    "zone_write_tag[1]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[57]"
      }
    ],
    "zone_write_tag[2]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[58]"
      }
    ],
    "zone_write_tag[3]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[59]"
      }
    ],
    "zone_write_tag[4]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[60]"
      }
    ],
    "zone_write_tag[5]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[61]"
      }
    ],
    "zone_write_tag[6]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[62]"
      }
    ],
    "zone_write_tag[7]": [
      {
        "pin": "u_zone_stats.u_sram.u_macro/wd_in[63]"
      }
    ],
    "mean_pending_next": [
      {
        "pin": "u_curve_generator.mean_pending$_SDFF_PN0_/D"
      }
    ],
    "zone_read_issued_next": [
      {
        "pin": "u_zone_stats.u_sram.read_issued$_DFF_P_/D"
      }
    ]
  }
}
