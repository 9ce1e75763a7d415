# Mission clocks at their ports

create_clock -name pll_clk -period 12.219 [get_ports pll_clk]
create_clock -name fe_clk -period 30.547 [get_ports fe_clk]
create_clock -name host_clk -period 19.231 [get_ports host_clk]

# Setup uncertainty 3% of each period
set_clock_uncertainty -setup 0.367 [get_clocks pll_clk]
set_clock_uncertainty -setup 0.917 [get_clocks fe_clk]
set_clock_uncertainty -setup 0.577 [get_clocks host_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {pll_clk fe_clk host_clk}]
