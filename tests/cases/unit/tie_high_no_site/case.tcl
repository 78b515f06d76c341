set top tie_high_no_site
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 t_in 0 9.45 u_in 0 13.23 t_out 57.6 1.89 u_out 57.6 5.67}
set dont_touch_nets {}
# Every site that no cell covers is blocked, so no new cell can be placed
set blockages {
  {placement 0 0 2.4 3.78 {}}
  {placement 17.76 0 57.6 3.78 {}}
  {placement 0 3.78 4.8 7.56 {}}
  {placement 17.76 3.78 57.6 7.56 {}}
  {placement 0 7.56 2.4 11.34 {}}
  {placement 11.52 7.56 57.6 11.34 {}}
  {placement 0 11.34 57.6 15.12 {}}
}
