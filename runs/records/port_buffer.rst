Slice port rsp_ready without a port buffer
==========================================

The slice sign-off in the ``make signoff`` run that ended at 07:58 UTC failed one item of ``electrical``: the input ``rsp_ready`` met logic with no buffer between.
The slice SDC had put the 40 fF DMA output load on ``rsp_ready`` too.
Commit 7b41837 sets that load on the DMA outputs alone, and the slice sign-off on commit 9d1e829 passes ``electrical`` 19 of 19.

Failing run
-----------

``make signoff``, log ``release_1.log``; the run was stopped during ``signoff-slice``, after ``equiv``, so the slice's later checks did not report.
The log does not name its commit.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 133 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rsp_ready
   PASS  slack        36 of 36 items passed, 134 s

Diagnosis
---------

``constraints/atc_slice.sdc`` had ``set_load 40 [get_ports {rsp_* req_ready}]``.
The pattern ``rsp_*`` also matches ``rsp_ready``, an input of the slice.
With a load on that input, the flow left it with no buffer ahead of its logic (message of 7b41837), which sign-off's ``port_buffers`` item fails.

Fix
---

Commit 7b41837 names the loaded ports one by one:

.. code-block:: text

   set_load 40 [get_ports {rsp_valid rsp_pa* rsp_size* rsp_fault rsp_cause* rsp_id* req_ready}]

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Run of ``release_1.log``
     - ``make signoff`` on 9d1e829 (``release_2.log``)
   * - ``electrical``
     - 18 of 19 (``port_buffers`` fails on ``rsp_ready``)
     - 19 of 19
   * - ``slack``
     - 36 of 36
     - 36 of 36
   * - Verdict
     - not reached (run stopped)
     - SIGNOFF PASS

Not recorded: the slack figures of the stopped run.
