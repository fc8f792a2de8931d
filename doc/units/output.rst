Byte output
~~~~~~~~~~~

The byte output (``byte_output``) is a two-entry skid buffer between the decoder (``byte_in_valid``,
``byte_in_data``, ``byte_in_ready``) and the byte link (``byte_data``, ``byte_valid``,
``byte_ready``). The first entry is the port register, which drives ``byte_data`` and ``byte_valid``
straight from its flops. The second entry is the skid register, which holds a byte that arrived while
the port register was full.

The port register is free when ``byte_valid`` is low or ``byte_ready`` is high. When it is free it
loads the skid byte if there is one, or else the decoder's byte. When it is full, a byte from the
decoder goes into the skid register. ``byte_in_ready`` is high while the skid register is empty, so it
comes from a flop and never depends on ``byte_ready`` within a cycle.

This keeps both port paths short. ``byte_data`` and ``byte_valid`` leave from flops against their
output delay of 6.0 ns. ``byte_ready`` arrives 6.7 ns into the cycle and drives only the load enables of
the port register and the skid flag.

.. list-table::
   :header-rows: 1

   * - behaviour
     - value
   * - throughput while ``byte_ready`` is high
     - one byte per cycle
   * - ``byte_valid`` during reset and at the first two rising edges of ``core_clk`` after its release
     - low
   * - offered byte
     - ``byte_valid`` stays high and ``byte_data`` unchanged until the byte is taken
   * - ``byte_event``
     - high in the cycle after each transfer at the port
   * - bytes held when ``core_rst_n`` asserts
     - lost

Bytes leave in the order in which the decoder delivered them. A byte taken from the decoder while the
buffer is empty is offered at the port in the next cycle, whatever ``byte_ready`` does.

The unit keeps its clock while ``CONTROL.run`` is 0, below a gate whose enable is tied high, so the
bytes that it holds when the data path stops, the offered byte and at most one in the skid register,
are still taken once each and in order. No further byte is offered until ``run`` is 1 again
(Lohja-DEMOD interface, section Core configuration).

``tb_byte_output`` in ``tests/unit/control/`` offers numbered bytes at rates from 30% to 100% against
``byte_ready`` at rates from 0% to 100%, with a reset in mid-traffic. It checks that no byte is lost,
repeated or reordered, that an offered byte stays unchanged, that ``byte_valid`` is high whenever a
byte is held, that ``byte_event`` follows every transfer, that ``byte_in_ready`` does not move when
``byte_ready`` changes within a cycle, and that 4,999 bytes leave in 5,000 cycles at full rate. It
passed for the three seeds of ``tests/unit/control/run.sh``.

