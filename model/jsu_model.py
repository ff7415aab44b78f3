# Jet-substructure reference model

ETA_RINGS = 64
PHI_COLUMNS = 64
SECTORS = 8
WINDOW_COLUMNS = 12
OWNED_FIRST = 2
OWNED_LAST = 9
ET_MASK = 0x3FF
EM_SHIFT = 10
EM_MASK = 0xF
TOWER_MASK = 0x3FFF
CLASS_SHIFT = 14
MAX_RECORDS = 32
MIN_RADIUS = 64
MANT_BITS = 12
FLOW_BITS = 16

# Safe bounds for the conservative prediction of an unflagged event
EXACT_MAX_RECORDS = 24
EXACT_MAX_TOWERS = 200

# Cluster record layout: name, lsb, width, signed
RECORD_FIELDS = (
    ("e", 0, 19, False),
    ("em", 19, 23, False),
    ("seed_eta", 42, 6, False),
    ("seed_col", 48, 4, False),
    ("sx", 52, 25, True),
    ("sy", 77, 23, True),
    ("e_halo", 100, 18, False),
    ("exponent", 118, 5, False),
    ("sxx_mant", 123, 12, False),
    ("syy_mant", 135, 12, False),
    ("sxy_mant", 147, 12, True),
    ("parity", 159, 1, False),
)

# Jet record layout
JET_FIELDS = (
    ("energy", 0, 22, False),
    ("em_fraction", 22, 8, False),
    ("lead_fraction", 30, 8, False),
    ("planar_flow", 38, 8, False),
    ("axis_phi", 46, 3, False),
    ("axis_eta", 49, 3, False),
    ("index", 52, 4, False),
    ("axis_valid", 56, 1, False),
    ("truncated", 57, 1, False),
    ("incomplete", 58, 1, False),
    ("lost", 59, 1, False),
    ("unassociated", 60, 1, False),
)

DEFAULT_CONFIG = dict(
    seed_class=2,
    grow_class=1,
    jet_threshold=100,
    jet_radius=64,
    noise_thresholds=[[2, 8, 32] for _ in range(8)],
)


# Bit fields

def _pack(layout, fields):
    word = 0
    for name, lsb, width, signed in layout:
        value = int(fields.get(name, 0))
        low = -(1 << (width - 1)) if signed else 0
        high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        if not low <= value <= high:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def _unpack(layout, word):
    fields = {}
    for name, lsb, width, signed in layout:
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


def pack_record(fields):
    return _pack(RECORD_FIELDS, fields)


def unpack_record(word):
    return _unpack(RECORD_FIELDS, word)


def pack_jet(fields):
    return _pack(JET_FIELDS, fields)


def unpack_jet(word):
    return _unpack(JET_FIELDS, word)


def wrap_phi(delta):
    return ((delta + 32) % 64) - 32


# Noise class

def classify(et, thresholds):
    return sum(1 for threshold in thresholds if et >= threshold)


def tower_class(grid, eta, phi, noise_thresholds):
    return classify(grid[eta][phi] & ET_MASK, noise_thresholds[eta // 8])


def sector_phi(k, col):
    return (8 * k - 2 + col) % PHI_COLUMNS


def sector_window(grid, k, noise_thresholds):
    window = []
    for eta in range(ETA_RINGS):
        row = []
        for col in range(WINDOW_COLUMNS):
            tower = grid[eta][sector_phi(k, col)] & TOWER_MASK
            noise_class = classify(tower & ET_MASK, noise_thresholds[eta // 8])
            row.append(tower | (noise_class << CLASS_SHIFT))
        window.append(row)
    return window


# Clusters

def cluster_towers(window, seed_class, grow_class):
    def level(eta, col):
        return window[eta][col] >> CLASS_SHIFT

    visited = [[False] * WINDOW_COLUMNS for _ in range(ETA_RINGS)]
    clusters = []
    for seed_eta in range(ETA_RINGS):
        for seed_col in range(WINDOW_COLUMNS):
            if visited[seed_eta][seed_col] or level(seed_eta, seed_col) < seed_class:
                continue

            # grow through G from the seed, which may itself be below the grow class
            visited[seed_eta][seed_col] = True
            members = [(seed_eta, seed_col)]
            stack = [(seed_eta, seed_col)]
            while stack:
                eta, col = stack.pop()
                for d_eta in (-1, 0, 1):
                    for d_col in (-1, 0, 1):
                        n_eta, n_col = eta + d_eta, col + d_col
                        if not (0 <= n_eta < ETA_RINGS and 0 <= n_col < WINDOW_COLUMNS):
                            continue
                        if visited[n_eta][n_col] or level(n_eta, n_col) < grow_class:
                            continue
                        visited[n_eta][n_col] = True
                        members.append((n_eta, n_col))
                        stack.append((n_eta, n_col))
            # keep the seed first, cluster_fields takes it from there
            clusters.append(members[:1] + sorted(members[1:]))
    return clusters


def moment_exponent(sxx, syy, sxy):
    limit = 1 << MANT_BITS
    half = limit >> 1
    for shift in range(32):
        if (sxx >> shift) < limit and (syy >> shift) < limit and -half <= (sxy >> shift) < half:
            return shift
    raise ValueError("second moments beyond the record's exponent range")


def cluster_fields(window, members, parity=0):
    seed_eta, seed_col = members[0]
    e = em = e_halo = sx = sy = sxx = syy = sxy = 0
    for eta, col in members:
        tower = window[eta][col]
        et = tower & ET_MASK
        if not OWNED_FIRST <= col <= OWNED_LAST:
            e_halo += et
            continue
        du, dv = eta - seed_eta, col - seed_col
        e += et
        em += et * ((tower >> EM_SHIFT) & EM_MASK)
        sx += et * du
        sy += et * dv
        sxx += et * du * du
        syy += et * dv * dv
        sxy += et * du * dv
    shift = moment_exponent(sxx, syy, sxy)
    return dict(
        e=e, em=em, seed_eta=seed_eta, seed_col=seed_col, sx=sx, sy=sy,
        e_halo=e_halo, exponent=shift, sxx_mant=sxx >> shift,
        syy_mant=syy >> shift, sxy_mant=sxy >> shift, parity=parity,
    )


def sector_records(window, seed_class, grow_class, parity=0):
    clusters = cluster_towers(window, seed_class, grow_class)
    records = []
    limit = False
    for members in clusters:
        fields = cluster_fields(window, members, parity)
        if fields["e"] == 0:
            # a seed left after the 32nd record sets limit, even one that writes nothing
            if len(records) >= MAX_RECORDS:
                limit = True
            continue
        if len(records) >= MAX_RECORDS:
            limit = True
        records.append(pack_record(fields))
    towers = sum(len(members) for members in clusters)
    status = dict(count=len(records), limit=limit, clusters=len(clusters), towers=towers)
    return records, status


# Jet axes

def region_sums(grid, noise_thresholds):
    sums = [[0] * 8 for _ in range(8)]
    for eta in range(ETA_RINGS):
        for phi in range(PHI_COLUMNS):
            if tower_class(grid, eta, phi, noise_thresholds) > 0:
                sums[eta // 8][phi // 8] += grid[eta][phi] & ET_MASK
    return sums


def _neighbours(re, rp):
    for d_re in (-1, 0, 1):
        for d_rp in (-1, 0, 1):
            if (d_re or d_rp) and 0 <= re + d_re < 8:
                yield re + d_re, (rp + d_rp) % 8


def axis_candidates(grid, noise_thresholds, jet_threshold):
    sums = region_sums(grid, noise_thresholds)
    candidates = []
    for re in range(8):
        for rp in range(8):
            index = 8 * re + rp
            own = sums[re][rp]
            is_peak = all(
                own > sums[n_re][n_rp] or (own == sums[n_re][n_rp] and index < 8 * n_re + n_rp)
                for n_re, n_rp in _neighbours(re, rp)
            )
            total = own + sum(sums[n_re][n_rp] for n_re, n_rp in _neighbours(re, rp))
            if is_peak and total >= jet_threshold:
                candidates.append((-total, index, re, rp))
    candidates.sort()
    return [(re, rp, -negative) for negative, _, re, rp in candidates]


def jet_axes(grid, noise_thresholds, jet_threshold, n_jets):
    return [(re, rp) for re, rp, _ in axis_candidates(grid, noise_thresholds, jet_threshold)[:n_jets]]


# Association

def record_phi(k, fields):
    return sector_phi(k, fields["seed_col"])


def centroid(k, fields):
    e = fields["e"]
    eta = fields["seed_eta"] + (2 * fields["sx"] + e) // (2 * e)
    phi = (record_phi(k, fields) + (2 * fields["sy"] + e) // (2 * e)) % PHI_COLUMNS
    return eta, phi


def associate(k, fields, axes, jet_radius):
    radius = max(jet_radius, MIN_RADIUS)
    c_eta, c_phi = centroid(k, fields)
    best = None
    for index, (re, rp) in enumerate(axes):
        d = (c_eta - (8 * re + 4)) ** 2 + wrap_phi(c_phi - (8 * rp + 4)) ** 2
        if d <= radius and (best is None or d < best[0]):
            best = (d, index)
    return None if best is None else best[1]


# Planar flow

def planar_flow(e, x, y, xx, yy, xy):
    a_full = max(e * xx - x * x, 0)
    b_full = max(e * yy - y * y, 0)
    c_full = e * xy - x * y
    shift = 0
    limit = 1 << FLOW_BITS
    while (a_full >> shift) >= limit or (b_full >> shift) >= limit or not -limit <= (c_full >> shift) < limit:
        shift += 1
    a, b, c = a_full >> shift, b_full >> shift, c_full >> shift
    num = 4 * (a * b - c * c)
    den = (a + b) ** 2
    if den <= 0 or num <= 0:
        return 0
    return min(255, 255 * num // den)


# Jets
#
# The jets are bit exact for an event in which no sector is truncated, hits
# the record limit or misses the collection deadline. For a flagged event the
# unit only keeps these invariants, and the model's jets are a best guess:
#   - every record is a sum over distinct towers of one connected cluster of
#     its window, so no tower is counted twice,
#   - the jet energies add up to at most total_e, the unlimited model's sum,
#   - flags 57 to 60 are equal in every jet record of the event.
# The model drops records past the 32nd of a sector in seed order, as the
# limit does. It has no fill order, so it neither truncates at 384 cycles nor
# closes collection at cycle 536, and it never sets incomplete or lost.

def jet_fields(records, axis, index):
    re, rp = axis
    ae, ap = 8 * re + 4, 8 * rp + 4
    e = em = lead = x = y = xx = yy = xy = 0
    for k, fields in records:
        u = fields["seed_eta"] - ae
        v = wrap_phi(record_phi(k, fields) - ap)
        shift = fields["exponent"]
        sxx = fields["sxx_mant"] << shift
        syy = fields["syy_mant"] << shift
        sxy = fields["sxy_mant"] << shift
        record_e, sx, sy = fields["e"], fields["sx"], fields["sy"]
        e += record_e
        em += fields["em"]
        lead = max(lead, record_e + fields["e_halo"])
        x += sx + u * record_e
        y += sy + v * record_e
        xx += sxx + 2 * u * sx + u * u * record_e
        yy += syy + 2 * v * sy + v * v * record_e
        xy += sxy + u * sy + v * sx + u * v * record_e
    jet = dict(energy=e, axis_phi=rp, axis_eta=re, index=index, axis_valid=1)
    if e > 0:
        jet["em_fraction"] = 255 * em // (16 * e)
        jet["lead_fraction"] = 255 * min(lead, e) // e
        jet["planar_flow"] = planar_flow(e, x, y, xx, yy, xy)
    return jet


def event_jets(grid, config, n_jets, parity=0):
    seed_class = config["seed_class"]
    grow_class = config["grow_class"]
    noise = config["noise_thresholds"]

    # find clusters sector by sector
    all_records = []
    used_records = []
    sectors = []
    for k in range(SECTORS):
        window = sector_window(grid, k, noise)
        records, status = sector_records(window, seed_class, grow_class, parity)
        sectors.append(status)
        all_records += [(k, record) for record in records]
        used_records += [(k, unpack_record(record)) for record in records[:MAX_RECORDS]]

    # give each record to its nearest axis
    axes = jet_axes(grid, noise, config["jet_threshold"], n_jets)
    members = [[] for _ in axes]
    unassociated = 0
    for k, fields in used_records:
        index = associate(k, fields, axes, config["jet_radius"])
        if index is None:
            unassociated += 1
        else:
            members[index].append((k, fields))

    # build jet records with the event's flags
    limit = any(status["limit"] for status in sectors)
    flags = dict(truncated=int(limit), incomplete=0, lost=0, unassociated=int(unassociated > 0))
    jets = []
    for index in range(n_jets):
        if index < len(axes):
            fields = jet_fields(members[index], axes[index], index)
        else:
            fields = dict(index=index)
        fields.update(flags)
        jets.append(pack_jet(fields))

    exact = all(
        status["count"] <= EXACT_MAX_RECORDS and status["towers"] <= EXACT_MAX_TOWERS
        for status in sectors
    )
    return dict(
        jets=jets,
        records=all_records,
        total_e=sum(unpack_record(record)["e"] for _, record in all_records),
        exact=exact,
        limit=limit,
        sectors=sectors,
        axes=axes,
        unassociated=unassociated,
    )
