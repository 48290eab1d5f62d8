Stage  Registers  Path (ns)  Setup (ns)  Skew (ns)  Needed (ns)  Slack (ns)  Behind slowest (ns)  Rule  Startpoint                                                               Endpoint                                                                        
S2     dist_q     4.693      0.404       -0.426     5.523        0.573       0.333                pass  g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                             g_lane[6].u_correct.g_source[0].g_read.u_dist_q.g_gate[2].bits_q[2]$_DFF_PP0_   
S3     psum_q     5.127      0.340       -0.389     5.856        0.301       0.000                pass  g_lane[3].u_coef.u_active_own.g_gate[8].bits_q[5]$_DFF_PP0_              g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_
S4     tree_q     4.858      0.368       -0.447     5.673        0.422       0.183                pass  g_lane[7].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[0]$_DFF_PP0_    g_lane[7].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
S5     cor_q      4.944      0.319       -0.371     5.634        0.461       0.222                pass  g_lane[1].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[2]$_DFF_PP0_  g_lane[1].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                       

Lane  Stage  Allowed (ns)  Slack (ns)  Needed (ns)  Behind slowest (ns)  Startpoint                                                                        Endpoint                                                                          
0     S2     5.312         0.594       5.501        0.355                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[0].u_correct.g_source[0].g_read.u_dist_q.g_gate[1].bits_q[5]$_DFF_PP0_     
0     S3     5.422         0.742       5.399        0.457                g_lane[0].u_coef.u_active_back.g_gate[3].bits_q[3]$_DFF_PP0_                      g_lane[0].u_correct.g_back.u_psum_q_back_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_ 
0     S4     5.516         1.901       4.270        1.586                g_lane[0].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[0].bits_q[5]$_DFF_PP0_  g_lane[0].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
0     S5     5.652         0.752       5.592        0.264                g_lane[0].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[0].u_correct.u_cor_q.g_gate[0].bits_q[5]$_DFF_PP0_                         
1     S2     5.190         0.680       5.416        0.440                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[1].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
1     S3     5.578         0.770       5.481        0.375                g_lane[1].u_correct.g_source[3].g_read.u_dist_q.g_gate[0].bits_q[3]$_DFF_PP0_     g_lane[1].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_  
1     S4     5.619         1.940       4.402        1.454                g_lane[1].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_  g_lane[1].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
1     S5     5.405         0.461       5.634        0.222                g_lane[1].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[2]$_DFF_PP0_           g_lane[1].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         
2     S2     5.210         0.736       5.360        0.496                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[2].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
2     S3     5.474         0.672       5.517        0.339                g_lane[2].u_coef.u_active_own.g_gate[7].bits_q[0]$_DFF_PP0_                       g_lane[2].u_correct.g_group[1].u_psum_q_carry.u_bits.g_gate[1].bits_q[1]$_DFF_PP0_
2     S4     5.647         2.284       4.067        1.789                g_lane[2].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[2].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
2     S5     5.458         0.792       5.304        0.552                g_lane[2].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[2].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         
3     S2     5.140         0.612       5.483        0.373                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[3].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
3     S3     5.428         0.301       5.856        0.000                g_lane[3].u_coef.u_active_own.g_gate[8].bits_q[5]$_DFF_PP0_                       g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_  
3     S4     5.551         1.946       4.352        1.504                g_lane[3].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[3].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
3     S5     5.550         0.595       5.561        0.295                g_lane[3].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_           g_lane[3].u_correct.u_cor_q.g_gate[0].bits_q[6]$_DFF_PP0_                         
4     S2     5.157         0.623       5.472        0.384                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[4].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
4     S3     5.424         0.511       5.625        0.231                g_lane[4].u_coef.u_active_own.g_gate[12].bits_q[7]$_DFF_PP0_                      g_lane[4].u_correct.g_group[1].u_psum_q_carry.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_
4     S4     5.635         1.991       4.345        1.511                g_lane[4].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[4].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
4     S5     5.492         0.675       5.462        0.394                g_lane[4].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[1]$_DFF_PP0_           g_lane[4].u_correct.u_cor_q.g_gate[1].bits_q[3]$_DFF_PP0_                         
5     S2     5.301         0.579       5.516        0.340                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[1].bits_q[5]$_DFF_PP0_     
5     S3     5.468         0.570       5.566        0.290                g_lane[5].u_correct.g_source[6].g_read.u_dist_q.g_gate[0].bits_q[4]$_DFF_PP0_     g_lane[5].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[4]$_DFF_PP0_  
5     S4     5.570         0.953       5.343        0.513                g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[0].bits_q[0]$_DFF_PP0_     g_lane[5].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
5     S5     5.632         0.710       5.585        0.271                g_lane[5].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[5].u_correct.u_cor_q.g_gate[0].bits_q[6]$_DFF_PP0_                         
6     S2     5.266         0.573       5.523        0.333                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[6].u_correct.g_source[0].g_read.u_dist_q.g_gate[2].bits_q[2]$_DFF_PP0_     
6     S3     5.327         0.634       5.502        0.354                g_lane[6].u_coef.u_active_own.g_gate[4].bits_q[2]$_DFF_PP0_                       g_lane[6].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[5]$_DFF_PP0_  
6     S4     5.406         0.546       5.590        0.266                g_lane[6].u_coef.g_ahead.u_active_ahead.g_gate[2].bits_q[0]$_DFF_PP0_             g_lane[6].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
6     S5     5.615         0.865       5.468        0.388                g_lane[6].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[1]$_DFF_PP0_           g_lane[6].u_correct.u_cor_q.g_gate[1].bits_q[2]$_DFF_PP0_                         
7     S2     5.355         0.780       5.409        0.447                g_lane[6].u_coef.u_active_back.g_gate[0].bits_q[0]$_DFF_PP0_                      g_lane[7].u_correct.g_source[6].g_read.u_dist_q.g_gate[2].bits_q[1]$_DFF_PP0_     
7     S3     5.345         0.507       5.589        0.267                g_lane[7].u_correct.g_source[7].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_     g_lane[7].u_correct.g_group[0].u_psum_q_carry.u_bits.g_gate[0].bits_q[7]$_DFF_PP0_
7     S4     5.280         0.422       5.673        0.183                g_lane[7].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[7].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
7     S5     5.404         0.580       5.516        0.340                g_lane[7].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[7].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         

stage_table: slowest stage needs 5.856 ns; rule: every stage within 1.0 ns of it: pass
