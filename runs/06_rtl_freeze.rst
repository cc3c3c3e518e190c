Run 06: RTL freeze
==================

The RTL is frozen at commit 32c2fd9, the last commit that changed ``rtl/``.
The changes after the first full pass were each asked for by a failing test
or report:

.. list-table::
   :header-rows: 1

   * - Change
     - Asked for by
   * - AXI write readies rise with both valids; read data follows the handshake
       by one cycle
     - bench runs test=reset_axi and test=axi_regs (write accepted at aclk edge 4,
       "rvalid did not follow the read handshake")
   * - a granted report takes its header at the edge after the grant
     - bench run test=reset_axi (IP ID 0000 in a report granted before the reset)
   * - queue intake goes on during an egress stall
     - bench run test=reset_axi (8 overflow drops during a stall)
   * - egress stage of two entries with outputs from flops, registered advance
     - synthesis of the top, ``egr_ready`` to 516 flops at -166 ps
   * - read count follows the load count during a core reset
     - bench run test=reset_core (pipe 3 full for good after a core reset)
   * - test bypass of the reset synchronizer from kit cells
     - sign-off crossings check, the raw reset past the synchronizer at 1,943
       pins
   * - register-file merge function declared automatic
     - sign-off mutants check, the mutated netlist did not build

Coverage at the freeze, from sign-off's coverage check (partition run of run
04, ``signoff run signoff/ptg_pipe.toml --record``): 100% of lines and
branches of the partition; the top's bench runs reached 99.88% of lines and
99.44% of branches, the two misses being decoder arms of ``ptg_regs`` that no
write reaches. Coverage joins the CI checks from this commit on. Later RTL
changes need a reason from a report, a review or a failing test.
