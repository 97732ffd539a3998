Column copies without decode (top-route-8)
==========================================

top-route-7 repeated with the RTL of adea459, in which the command bus's
column copies load on every command, with no address decode in their load
enable (``make top-final``, 6 threads, in a worktree of ef5f0ff with that
change; same partition views as top-route-7). Sign-off's timing, electrical
and clock checks only::

  OPEN  slack        35 of 36 items passed, 47 s
          fail setup/func/SS: -0.043998 ns (at least 0), u_reg_bridge.command_valid$_SDFF_PN0_/QN to u_core_regs.channel[2].u_channel_regs.write$_DFFE_PP_/D; 42 of 4546 endpoints miss, by 0.6419 ns in all
  PASS  clocks       16 of 16 items passed, 130 s
  figures: period_ns=0.8138 setup_slack_ns=-0.043998 hold_slack_ns=0.000541

Electrical passed (no slew over the limit in this build). The worst
endpoints are now the channel registers' own decode registers and the column
copies of channels 2 and 3, all from ``u_reg_bridge.command_valid``::

  -0.0440 u_reg_bridge.command_valid   u_core_regs.channel[2].u_channel_regs.write
  -0.0356 u_reg_bridge.command_valid   u_core_regs.column_addr[23]
  -0.0347 u_reg_bridge.command_valid   u_core_regs.column_addr[17]

The ECO's rounds saw 25, 74 and 51 setup endpoints before each round. So
taking the decode out of the copies' enable did not close the strip: the
bridge's command registers are placed in the channel east of u_ch0 (their
clock comes from that channel's spine), and every command path to the third
and fourth columns runs down to the strip, along it and up again through
nine buffers in one core cycle. The cause is where the bridge stands and that
one cycle carries the command the whole width of the block. The next change
must either hold the bridge in the strip at the block's centre or give the
command a register stage per column before any decode, and it has not been
made.

Not run on this database: DRC, LVS, IR drop, power, mutants, the bench's
netlist runs and the own checks.
