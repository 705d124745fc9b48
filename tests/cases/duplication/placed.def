# Placement fragment in which one copied register is missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227286 142560 ) ;
COMPONENTS 7 ;
    - g_lane\[0\].u_lane.position\[89\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 179658 122850 ) N ;
    - g_lane\[0\].u_lane.position\[89\]$_DFFE_PP__dup1 SDFHx1_ASAP7_75t_R + PLACED ( 179982 123660 ) FN ;
    - g_lane\[0\].u_lane.u_datapath.stage_gains_b\[188\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 41418 84240 ) N ;
    - g_lane\[0\].u_lane.u_datapath.stage_gains_b\[188\]$_DFFE_PP__dup1 SDFHx1_ASAP7_75t_SL + PLACED ( 39852 84240 ) FN ;
    - g_lane\[0\].u_lane.u_datapath.u_bilinear_a.g_channel\[1\].sample_9\[10\]$_DFFE_PP_ SDFHx2_ASAP7_75t_L + PLACED ( 24570 54000 ) N ;
    - g_lane\[1\].u_lane.u_datapath.u_bilinear_a.g_channel\[2\].sample_9\[12\]$_DFFE_PP_ SDFHx2_ASAP7_75t_SL + PLACED ( 181656 79920 ) N ;
    - g_lane\[1\].u_lane.u_datapath.u_bilinear_a.g_channel\[2\].sample_9\[12\]$_DFFE_PP__dup1 SDFHx2_ASAP7_75t_SL + PLACED ( 181170 73440 ) N ;
END COMPONENTS
END DESIGN
