======================================
r02: first placement of the partitions
======================================

Lane and denoiser were placed from the working tree before commit d5dd1c0 with the
placement stage of that time, which repaired slew and capacitance but not setup.

::

   lane      worst slack max -405.6   tns max -53280.6   worst slack min 18.1
   denoiser  worst slack max -755.0   tns max -189066.1  worst slack min 23.7

Two causes showed in the paths. First, ``test_mode`` was left free in functional mode
and reached every register through the reset multiplexers behind the reset
synchronizers, within a bound of one period:

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_datapath/u_cordic/y[6][6]$_DFFE_PP_
   ...  -123.0   slack (VIOLATED)

The functional mode now holds ``test_mode`` at 0 by case analysis. Second, the
multipliers' Booth encoders drive up to 26 loads through one XNOR, and with placed
wires each stage of the carry chain took 80 to 100 ps instead of about 40:

::

   Startpoint: u_datapath/g_rotator[2].u_rotator/sine[1]$_SDFF_PP0_
   Endpoint: u_datapath/g_rotator[2].u_rotator/imag_sine[20]$_SDFF_PP0_
        26   47.9  302.7  166.5  296.5 ^ u_datapath/_41894_/Y (XNOR2x2_ASAP7_75t_L)
   ...  -755.0   slack (VIOLATED)

The placement stage now runs setup repair (r04), and the multiplier stages are being
split in the RTL.

Fence densities were within their budgets: the lane's centre 43.1% (limit 50%), the
denoiser's butterfly strip 45.7%. Utilization by the project's definition was 44.9%
(lane) and 46.8% (denoiser), and 60.3% and 57.2% with the macros counted.
