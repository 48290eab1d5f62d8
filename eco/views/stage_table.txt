Stage  Registers  Path (ns)  Setup (ns)  Skew (ns)  Needed (ns)  Slack (ns)  Behind slowest (ns)  Rule  Startpoint                                                               Endpoint                                                                        
S2     dist_q     4.693      0.404       -0.426     5.523        0.573       0.330                pass  g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                             g_lane[6].u_correct.g_source[0].g_read.u_dist_q.g_gate[2].bits_q[2]$_DFF_PP0_   
S3     psum_q     5.128      0.340       -0.385     5.853        0.304       0.000                pass  g_lane[3].u_coef.u_active_own.g_gate[8].bits_q[5]$_DFF_PP0_              g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_
S4     tree_q     4.858      0.368       -0.451     5.677        0.418       0.176                pass  g_lane[7].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[0]$_DFF_PP0_    g_lane[7].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                  
S5     cor_q      4.944      0.319       -0.368     5.631        0.464       0.222                pass  g_lane[1].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[2]$_DFF_PP0_  g_lane[1].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                       

Lane  Stage  Allowed (ns)  Slack (ns)  Needed (ns)  Behind slowest (ns)  Startpoint                                                                        Endpoint                                                                          
0     S2     5.310         0.592       5.503        0.350                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[0].u_correct.g_source[0].g_read.u_dist_q.g_gate[1].bits_q[5]$_DFF_PP0_     
0     S3     5.422         0.742       5.399        0.454                g_lane[0].u_coef.u_active_back.g_gate[3].bits_q[3]$_DFF_PP0_                      g_lane[0].u_correct.g_back.u_psum_q_back_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_ 
0     S4     5.516         1.901       4.269        1.584                g_lane[0].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[0].bits_q[5]$_DFF_PP0_  g_lane[0].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
0     S5     5.650         0.751       5.592        0.261                g_lane[0].u_correct.u_tree_q_sum.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[0].u_correct.u_cor_q.g_gate[0].bits_q[5]$_DFF_PP0_                         
1     S2     5.187         0.678       5.418        0.435                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[1].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
1     S3     5.579         0.770       5.481        0.372                g_lane[1].u_correct.g_source[3].g_read.u_dist_q.g_gate[0].bits_q[3]$_DFF_PP0_     g_lane[1].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[5]$_DFF_PP0_  
1     S4     5.619         1.940       4.402        1.451                g_lane[1].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_  g_lane[1].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
1     S5     5.408         0.464       5.631        0.222                g_lane[1].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[2]$_DFF_PP0_           g_lane[1].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         
2     S2     5.210         0.736       5.360        0.493                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[2].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
2     S3     5.474         0.672       5.517        0.336                g_lane[2].u_coef.u_active_own.g_gate[7].bits_q[0]$_DFF_PP0_                       g_lane[2].u_correct.g_group[1].u_psum_q_carry.u_bits.g_gate[1].bits_q[1]$_DFF_PP0_
2     S4     5.647         2.285       4.067        1.786                g_lane[2].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[2].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
2     S5     5.456         0.790       5.305        0.548                g_lane[2].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[2].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         
3     S2     5.140         0.613       5.482        0.371                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[3].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
3     S3     5.432         0.304       5.853        0.000                g_lane[3].u_coef.u_active_own.g_gate[8].bits_q[5]$_DFF_PP0_                       g_lane[3].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_  
3     S4     5.551         1.946       4.352        1.501                g_lane[3].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[3].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
3     S5     5.550         0.595       5.561        0.292                g_lane[3].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[3]$_DFF_PP0_           g_lane[3].u_correct.u_cor_q.g_gate[0].bits_q[6]$_DFF_PP0_                         
4     S2     5.157         0.624       5.471        0.382                g_lane[2].u_coef.u_active_back.g_gate[0].bits_q[1]$_DFF_PP0_                      g_lane[4].u_correct.g_source[2].g_read.u_dist_q.g_gate[1].bits_q[2]$_DFF_PP0_     
4     S3     5.424         0.511       5.625        0.228                g_lane[4].u_coef.u_active_own.g_gate[12].bits_q[7]$_DFF_PP0_                      g_lane[4].u_correct.g_group[1].u_psum_q_carry.u_bits.g_gate[1].bits_q[6]$_DFF_PP0_
4     S4     5.636         1.991       4.346        1.507                g_lane[4].u_correct.g_group[0].u_psum_q_sum.u_bits.g_gate[0].bits_q[4]$_DFF_PP0_  g_lane[4].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
4     S5     5.492         0.675       5.462        0.391                g_lane[4].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[1]$_DFF_PP0_           g_lane[4].u_correct.u_cor_q.g_gate[1].bits_q[3]$_DFF_PP0_                         
5     S2     5.301         0.579       5.517        0.336                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[1].bits_q[5]$_DFF_PP0_     
5     S3     5.467         0.570       5.566        0.287                g_lane[5].u_correct.g_source[6].g_read.u_dist_q.g_gate[0].bits_q[4]$_DFF_PP0_     g_lane[5].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[4]$_DFF_PP0_  
5     S4     5.571         0.954       5.341        0.512                g_lane[5].u_correct.g_source[0].g_read.u_dist_q.g_gate[0].bits_q[0]$_DFF_PP0_     g_lane[5].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
5     S5     5.633         0.732       5.563        0.290                g_lane[5].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[5].u_correct.u_cor_q.g_gate[0].bits_q[6]$_DFF_PP0_                         
6     S2     5.266         0.573       5.523        0.330                g_lane[0].u_correct.in_q_sample[4]$_DFF_PP0_                                      g_lane[6].u_correct.g_source[0].g_read.u_dist_q.g_gate[2].bits_q[2]$_DFF_PP0_     
6     S3     5.327         0.634       5.502        0.351                g_lane[6].u_coef.u_active_own.g_gate[4].bits_q[2]$_DFF_PP0_                       g_lane[6].u_correct.g_group[1].u_psum_q_sum.u_bits.g_gate[2].bits_q[5]$_DFF_PP0_  
6     S4     5.406         0.546       5.590        0.263                g_lane[6].u_coef.g_ahead.u_active_ahead.g_gate[2].bits_q[0]$_DFF_PP0_             g_lane[6].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
6     S5     5.613         0.874       5.458        0.395                g_lane[6].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[6].u_correct.u_cor_q.g_gate[1].bits_q[2]$_DFF_PP0_                         
7     S2     5.352         0.777       5.412        0.441                g_lane[6].u_coef.u_active_back.g_gate[0].bits_q[0]$_DFF_PP0_                      g_lane[7].u_correct.g_source[6].g_read.u_dist_q.g_gate[2].bits_q[1]$_DFF_PP0_     
7     S3     5.342         0.504       5.592        0.261                g_lane[7].u_correct.g_source[7].g_read.u_dist_q.g_gate[1].bits_q[1]$_DFF_PP0_     g_lane[7].u_correct.g_group[0].u_psum_q_carry.u_bits.g_gate[0].bits_q[7]$_DFF_PP0_
7     S4     5.276         0.418       5.677        0.176                g_lane[7].u_coef.g_ahead.u_active_ahead.g_gate[0].bits_q[0]$_DFF_PP0_             g_lane[7].u_correct.u_tree_q_low.g_gate[0].bits_q[0]$_DFF_PP0_                    
7     S5     5.408         0.584       5.512        0.341                g_lane[7].u_correct.u_tree_q_carry.u_bits.g_gate[0].bits_q[0]$_DFF_PP0_           g_lane[7].u_correct.u_cor_q.g_gate[1].bits_q[6]$_DFF_PP0_                         

stage_table: slowest stage needs 5.853 ns; rule: every stage within 1.0 ns of it: pass
