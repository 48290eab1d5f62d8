Stage  Registers  Path (ns)  Setup (ns)  Skew (ns)  Needed (ns)  Slack (ns)  Behind slowest (ns)  Rule  Startpoint                                                             Endpoint                                                                        
S2     dist_q     4.777      0.477       -0.307     5.561        0.591       0.313                pass  g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                           g_lane[6].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
S3     psum_q     5.075      0.341       -0.312     5.728        0.511       0.146                pass  g_lane[3].u_coef.u_active_own.g_gate[7].bits_q[7]$_DFF_PP0_            g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[2]$_DFF_PP0_
S4     tree_q     5.109      0.324       -0.349     5.782        0.457       0.092                pass  g_lane[6].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[1]$_DFF_PP0_  g_lane[6].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
S5     cor_q      5.240      0.336       -0.298     5.874        0.414       0.000                pass  g_lane[2].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_  g_lane[2].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       

Lane  Stage  Allowed (ns)  Slack (ns)  Needed (ns)  Behind slowest (ns)  Startpoint                                                                          Endpoint                                                                        
0     S2     5.457         0.706       5.506        0.368                g_lane[6].u_coef.u_active_back.g_gate[0].bits_q[0]$_DFF_PP0_                        g_lane[0].u_correct.g_source[6].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_   
0     S3     5.554         0.650       5.501        0.373                g_lane[0].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_       g_lane[0].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[3]$_DFF_PP0_
0     S4     5.693         2.713       3.602        2.272                g_lane[0].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_    g_lane[0].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
0     S5     5.646         0.671       5.626        0.248                g_lane[0].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[0].u_correct.u_cor_q.g_gate[1].bits_q[3]$_DFF_PP0_                       
1     S2     5.461         0.710       5.501        0.373                g_lane[6].u_coef.u_active_back.g_gate[0].bits_q[0]$_DFF_PP0_                        g_lane[1].u_correct.g_source[6].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_   
1     S3     5.576         0.780       5.431        0.443                g_lane[1].u_coef.u_active_own.g_gate[6].bits_q[3]$_DFF_PP0_                         g_lane[1].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_
1     S4     5.551         2.274       3.938        1.936                g_lane[1].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_    g_lane[1].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
1     S5     5.573         0.565       5.646        0.228                g_lane[1].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_             g_lane[1].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       
2     S2     5.390         0.711       5.441        0.433                g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                                        g_lane[2].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
2     S3     5.625         0.697       5.578        0.296                g_lane[2].u_correct.g_source[3].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_       g_lane[2].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[3]$_DFF_PP0_
2     S4     5.692         2.288       3.975        1.899                g_lane[2].u_correct.g_group[0].u_psum_q_carry.u_bits.g_gate[0].bits_q[1]$_DFF_PP0_  g_lane[2].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
2     S5     5.654         0.414       5.874        0.000                g_lane[2].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[2].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       
3     S2     5.373         0.693       5.459        0.415                g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                                        g_lane[3].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
3     S3     5.586         0.511       5.728        0.146                g_lane[3].u_coef.u_active_own.g_gate[7].bits_q[7]$_DFF_PP0_                         g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[2]$_DFF_PP0_
3     S4     5.692         1.865       4.440        1.434                g_lane[3].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_    g_lane[3].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
3     S5     5.692         0.669       5.635        0.239                g_lane[3].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[3].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       
4     S2     5.370         0.593       5.559        0.315                g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                                        g_lane[4].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
4     S3     5.586         0.517       5.722        0.152                g_lane[4].u_coef.u_active_own.g_gate[11].bits_q[7]$_DFF_PP0_                        g_lane[4].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[4]$_DFF_PP0_
4     S4     5.673         2.061       4.242        1.632                g_lane[4].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_    g_lane[4].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
4     S5     5.685         0.643       5.674        0.200                g_lane[4].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[4].u_correct.u_cor_q.g_gate[1].bits_q[5]$_DFF_PP0_                       
5     S2     5.466         0.794       5.418        0.456                g_lane[0].u_coef.u_active_back.g_gate[0].bits_q[0]$_DFF_PP0_                        g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[0].bits_q[5]$_DFF_PP0_   
5     S3     5.579         0.770       5.469        0.405                g_lane[5].u_coef.u_active_own.g_gate[1].bits_q[0]$_DFF_PP0_                         g_lane[5].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[2].bits_q[6]$_DFF_PP0_
5     S4     5.687         0.853       5.436        0.438                g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[0].bits_q[2]$_DFF_PP0_       g_lane[5].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
5     S5     5.701         0.562       5.758        0.116                g_lane[5].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[5].u_correct.u_cor_q.g_gate[0].bits_q[5]$_DFF_PP0_                       
6     S2     5.368         0.591       5.561        0.313                g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                                        g_lane[6].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
6     S3     5.553         0.793       5.446        0.428                g_lane[6].u_coef.u_active_own.g_gate[7].bits_q[6]$_DFF_PP0_                         g_lane[6].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_
6     S4     5.566         0.457       5.782        0.092                g_lane[6].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[1]$_DFF_PP0_               g_lane[6].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
6     S5     5.613         0.809       5.468        0.406                g_lane[6].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[6].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       
7     S2     5.420         0.708       5.445        0.429                g_lane[1].u_correct.in_q_sample[0]$_DFF_PP0_                                        g_lane[7].u_correct.g_source[1].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_   
7     S3     5.567         0.591       5.660        0.214                g_lane[7].u_coef.u_active_own.g_gate[1].bits_q[3]$_DFF_PP0_                         g_lane[7].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[2].bits_q[4]$_DFF_PP0_
7     S4     5.615         0.522       5.779        0.095                g_lane[7].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[7].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
7     S5     5.665         0.576       5.713        0.161                g_lane[7].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_               g_lane[7].u_correct.u_cor_q.g_gate[1].bits_q[1]$_DFF_PP0_                       

stage_table: slowest stage needs 5.874 ns; rule: every stage within 1.0 ns of it: pass
