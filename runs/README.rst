Runs
====

One row per run that decided something. Stage is the last stage reached.
Slack figures are at the slow corner in functional mode unless the row says
otherwise, in ps. Area is the standard-cell area after the stage. A run
record (``.rst`` in this folder) gives the cause, the fix and the report
lines.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 9 9 9 9 9 10 18

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - CI of ``bde245e``
     - ``age_channel``
     - place
     - +173 (registers), -88 (lanes, ideal clock)
     - n/a
     - not judged
     - n/a
     - n/a
     - 3,857 (synthesis)
     - ``placement-first.rst``
   * - development, before ``bde245e``
     - ``douai_age``
     - place
     - +15 (registers), -101 (lanes, ideal clock)
     - n/a
     - not judged
     - n/a
     - n/a
     - 5,472 (synthesis)
     - ``placement-first.rst``
