Seosan-SGM plan
===============

.. The sections Arithmetic and Strip paths are the bit-exact definition that the reference model and the RTL
   both follow.

Arithmetic
----------

Every stage below is integer arithmetic, and the reference model (``model/sgm_model.py``) computes exactly these
values. Divisions are floors, and ``>>`` is an arithmetic shift.

Normalizer
~~~~~~~~~~

A pixel stack has eight unsigned samples ``s[0]`` to ``s[7]``. The normalizer makes them zero-mean, scales them
by the reciprocal of their L1 norm and rounds them to 4-bit signed values:

.. code-block:: text

   sum  = s[0] + ... + s[7]                      0 to 2040
   e[k] = 8 * s[k] - sum                         12-bit signed, -1785 to 1785
   L    = |e[0]| + ... + |e[7]|                  13 bits, 0 to 8160
   if L == 0: v[k] = 0
   p    = position of the leading one of L       0 to 12
   i    = the five bits of L below its leading one, zeros filled in below bit 0:
          i = ((L << (12 - p)) >> 7) & 31
   T[i] = 8192 // (32 + i)                       256 down to 130, 9 bits
   q[k] = e[k] * T[i] * 14
   v[k] = (q[k] + 2**(p + 7)) >> (p + 8), then clamped to -7 .. 7

``L`` lies in ``[(32 + i) * 2**(p - 5), (33 + i) * 2**(p - 5))``, so ``T[i] / 2**(p + 8)`` is ``14 / L`` taken at
the low edge of its bin, at most 3.2% high. A zero-mean sample is at most half of the L1 norm, so the ideal value
lies within -7 to 7. The table's error alone reaches 7.23, and the clamp is kept for safety. Two pixels from the
design review are bench cases: ``(255, 0, 0, 0, 0, 0, 0, 0)`` has ``e[0] = 1785`` and ``L = 3570``, and gives
``v = (7, -1, -1, -1, -1, -1, -1, -1)``. ``(200, 20, 20, 20, 20, 20, 20, 20)`` has ``e[0] = 1260``, ``L = 2520``,
``p = 11``, ``i = 7`` and ``T = 210``, and gives ``v[0] = 7``.

The normalized vector is 32 bits, sample k in bits ``4k + 3`` to ``4k``.

Matching cost
~~~~~~~~~~~~~

For the left pixel at image column x and the candidate at disparity d (right-image column ``x - d``), the cost is
taken from the dot product of the two vectors:

.. code-block:: text

   dot     = vL[0] * vR[0] + ... + vL[7] * vR[7]     -392 to 392
   C(x, d) = min(31, max(0, (128 - dot) >> 3))       5 bits
   C(x, d) = 31 when x - d < 0

A perfect match of typical vectors gives a dot product of 30 to 100 and a cost of 3 to 12, and an unrelated
candidate gives about 16.

Path costs
~~~~~~~~~~

Four paths run through each pixel p: left (from ``p - (1, 0)``), top-left (from ``p - (1, 1)``), top (from
``p - (0, 1)``) and top-right (from ``p - (-1, 1)``). For each path r and each disparity d from 0 to 127:

.. code-block:: text

   m      = min over all d' of L_r(p - r, d')
   L_r(p, d) = C(p, d) + min(L_r(p - r, d),
                             L_r(p - r, d - 1) + P1,
                             L_r(p - r, d + 1) + P1,
                             m + P2) - m

The terms for ``d - 1 < 0`` and ``d + 1 > 127`` are left out. ``P1`` is 0 to 31 and ``P2`` is 0 to 32. The
minimum exceeds ``m`` by at most ``P2``, so a path cost is at most ``31 + 32 = 63`` and fits in 6 bits. When a
path has no history at p (section Strip paths), ``L_r(p, d) = C(p, d)``.

The aggregated cost is the 8-bit sum of the four path costs, ``S(p, d) = L_left + L_topleft + L_top +
L_topright``, at most 252.

Winner and uniqueness
~~~~~~~~~~~~~~~~~~~~~

The winning disparity ``d1`` has the lowest ``S``, and among equal sums the lowest disparity, so the comparison is
on the pair ``(S, d)``. Its cost is ``s1 = S(p, d1)``. The second cost ``s2`` is the lowest ``S`` over the
disparities outside ``d1 - 1`` to ``d1 + 1``. The pixel is unique when ``s2 - s1 >= UNIQ``, the margin of the
PARAM register. With a margin of 0 every pixel is unique. The result word is ``{unique, s1[7:0], d1[6:0]}``.

Strip paths
-----------

Each partition computes its strip on its own, so paths start inside the strip. At image row y and tile column t
(image column ``x = X0 + t``) a path has no history when:

* the row is the strip's first (``y = 0``): top-left, top and top-right;
* ``t = 0``: left and top-left;
* ``t = 63``, or x is the image's last column (``x = WIDTH - 1``): top-right.

Tile columns beyond ``WIDTH - 1`` are computed from zero vectors, since their reads are never issued, and their
results are dropped. The no-history flag on top-right at ``WIDTH - 1`` keeps them out of the owned columns, which
they would otherwise reach one column a row through the top-right path. Candidates with ``x - d < 0`` cost 31 as
above, and right-image columns beyond ``WIDTH - 1`` are zero vectors.
