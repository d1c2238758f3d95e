Top power grid: the mesh did not reach the rails
================================================

The first top grid joined the M6 straps of the band directly to the M8 mesh
with stacked vias, and the slices' M6 pins likewise. The mesh came out
separate from everything below it::

    [WARNING PDN-9520] The -cut_pitch between M6 and M8 is too small for the cuts on V6. They get 0.3220 um by 0.0780 um.
    [ERROR PDN-0179] Unable to repair all channels.
    [WARNING PSM-9098] Cut off from the main part of net VDD: 3 part(s) with 3412 cell and 4 block pins.

The fix adds M7 straps (0.544 um, pitch 10.8 um) under the M8 and M9 mesh.
M6 joins M7 with a cut pitch of 0.078 um, which keeps V6 cuts 46 nm apart,
and M8 joins M9 with 0.114 um. The slices' M6 pins join the M7 straps that
cross them. After the change both nets pass::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The M7 straps take about 10% of the top's M7 tracks. Via spacing is judged
only by the sign-off deck, which has not run on this grid yet.
