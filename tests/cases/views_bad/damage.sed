# Applied to copies of the LEF, the func SDC and the func slow model. Each edit matches in one file only.

# noc_w_data[0] 10 um north: a 1 before the units of both y values
/^  PIN noc_w_data\[0\]$/,/^  END noc_w_data\[0\]$/ s/^\( *RECT \+[0-9.]\+ \)\([0-9]\.[0-9]*\) \([0-9.]\+ \)\([0-9]\.[0-9]*\) ;/\11\2 \31\4 ;/

# m_axis_tlast launched by the falling edge of clk_sw
/^ *pin("m_axis_tlast") {$/,/^    }$/ s/timing_type : rising_edge;/timing_type : falling_edge;/

# An exception on a register that the netlist lacks, and a file from the installation sourced
/^set_timing_derate -late /a\
set_false_path -to [get_pins {u_containers\\/no_such_register/D}]\
source /opt/signoff/sdc.tcl

# M9 obstructed over the whole die again, across every supply strap
/^    LAYER M9 ;$/{n;s/^     RECT  .*$/     RECT  0.000 0.000 227.232 142.020 ;/;}

# A setup arc on rst_core_n, which only its set_max_delay bound times
/^ *pin("rst_core_n") {$/a\
      timing() {\
        related_pin : "clk_core";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("-150");\
        }\
        fall_constraint(scalar) {\
          values("-150");\
        }\
      }
