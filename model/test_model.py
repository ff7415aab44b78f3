# Reference model tests

import random
import unittest

import jsu_model as model

# Allow 3 LSB of planar flow against floating point. test_random_planar_flow
# measured at most 2.48 LSB over its 1000 jets.
FLOW_TOLERANCE = 3


def empty_grid():
    return [[0] * model.PHI_COLUMNS for _ in range(model.ETA_RINGS)]


def config(**changes):
    settings = dict(model.DEFAULT_CONFIG)
    settings["noise_thresholds"] = [list(group) for group in settings["noise_thresholds"]]
    settings.update(changes)
    return settings


def jet_list(result):
    return [model.unpack_jet(word) for word in result["jets"]]


def valid_jets(result):
    return [jet for jet in jet_list(result) if jet["axis_valid"]]


def float_flow(towers):
    total = sum(et for _, _, et in towers)
    mean_x = sum(et * x for x, _, et in towers) / total
    mean_y = sum(et * y for _, y, et in towers) / total
    ixx = sum(et * (x - mean_x) ** 2 for x, _, et in towers) / total
    iyy = sum(et * (y - mean_y) ** 2 for _, y, et in towers) / total
    ixy = sum(et * (x - mean_x) * (y - mean_y) for x, y, et in towers) / total
    trace = ixx + iyy
    if trace <= 0:
        return 0.0
    return 4 * (ixx * iyy - ixy * ixy) / trace ** 2


def random_blob(rng, size, eta_range, phi_range):
    eta = rng.randint(*eta_range)
    phi = rng.randint(*phi_range)
    cells = {(eta, phi)}
    while len(cells) < size:
        eta, phi = rng.choice(sorted(cells))
        eta += rng.randint(-1, 1)
        phi += rng.randint(-1, 1)
        if eta_range[0] <= eta <= eta_range[1] and phi_range[0] <= phi <= phi_range[1]:
            cells.add((eta, phi))
    return sorted(cells)


def log(text):
    print(f"  {text}", flush=True)


class ModelTest(unittest.TestCase):

    def setUp(self):
        print(f"\n{self._testMethodName}", flush=True)

    def test_classify(self):
        self.assertEqual(model.classify(0, [2, 8, 32]), 0)
        self.assertEqual(model.classify(2, [2, 8, 32]), 1)
        self.assertEqual(model.classify(31, [2, 8, 32]), 2)
        self.assertEqual(model.classify(32, [2, 8, 32]), 3)
        self.assertEqual(model.classify(0, [0, 0, 0]), 3)
        log("class counts the thresholds reached")

    def test_packing_round_trip(self):
        rng = random.Random(11)
        for layout, pack, unpack in (
            (model.RECORD_FIELDS, model.pack_record, model.unpack_record),
            (model.JET_FIELDS, model.pack_jet, model.unpack_jet),
        ):
            for _ in range(200):
                fields = {}
                for name, _, width, signed in layout:
                    low = -(1 << (width - 1)) if signed else 0
                    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
                    fields[name] = rng.randint(low, high)
                self.assertEqual(unpack(pack(fields)), fields)
        with self.assertRaises(ValueError):
            model.pack_record(dict(e=1 << 19))
        log("400 random records and jets round trip")

    def test_largest_cluster_fits_record(self):
        noise_choices = [[2, 8, 32], [2, 8, 1023]]
        cases = (
            ("whole window", range(64), range(12), 1023, None),
            ("owned columns", range(64), range(2, 10), 1023, None),
            ("12 by 32", range(32), range(12), 1023, None),
            ("seed in the far corner", range(64), range(12), 1022, (63, 11)),
        )
        for name, rows, cols, et, seed in cases:
            window = [[0] * 12 for _ in range(64)]
            for eta in rows:
                for col in cols:
                    window[eta][col] = et
            if seed:
                window[seed[0]][seed[1]] = 1023
            noise = noise_choices[1] if seed else noise_choices[0]
            window = [[tower | model.classify(tower, noise) << 14 for tower in row] for row in window]
            seed_class = 3 if seed else 2
            clusters = model.cluster_towers(window, seed_class, 1)
            self.assertEqual(len(clusters), 1)
            records, status = model.sector_records(window, seed_class, 1)
            self.assertEqual(status["count"], 1)
            fields = model.unpack_record(records[0])

            # recompute every sum from the block itself
            seed_eta, seed_col = seed if seed else (rows[0], cols[0])
            owned = [(r, c) for r in rows for c in cols if 2 <= c <= 9]
            weight = {(r, c): window[r][c] & 0x3FF for r in rows for c in cols}
            sums = dict(
                e=sum(weight[t] for t in owned),
                sx=sum(weight[(r, c)] * (r - seed_eta) for r, c in owned),
                sy=sum(weight[(r, c)] * (c - seed_col) for r, c in owned),
                e_halo=sum(weight[(r, c)] for r in rows for c in cols if not 2 <= c <= 9),
            )
            sxx = sum(weight[(r, c)] * (r - seed_eta) ** 2 for r, c in owned)
            syy = sum(weight[(r, c)] * (c - seed_col) ** 2 for r, c in owned)
            sxy = sum(weight[(r, c)] * (r - seed_eta) * (c - seed_col) for r, c in owned)
            for key, value in sums.items():
                self.assertEqual(fields[key], value, f"{name}: {key}")
            self.assertEqual((fields["seed_eta"], fields["seed_col"]), (seed_eta, seed_col))

            # check the exponent is the smallest that fits
            shift = fields["exponent"]

            def fits(s):
                return (sxx >> s) < 4096 and (syy >> s) < 4096 and -2048 <= (sxy >> s) <= 2047

            self.assertTrue(fits(shift))
            self.assertTrue(shift == 0 or not fits(shift - 1), f"{name}: exponent not minimal")
            self.assertEqual(fields["sxx_mant"], sxx >> shift)
            self.assertEqual(fields["syy_mant"], syy >> shift)
            self.assertEqual(fields["sxy_mant"], sxy >> shift)
            log(f"{name}: e {fields['e']} sx {fields['sx']} sy {fields['sy']} "
                f"e_halo {fields['e_halo']} exponent {shift}")

    def test_small_cluster_planar_flow(self):
        grid = empty_grid()
        towers = [(30, 12), (31, 12), (30, 13)]
        for eta, phi in towers:
            grid[eta][phi] = 60
        jets = valid_jets(model.event_jets(grid, config(), 8))
        self.assertEqual(len(jets), 1)
        reference = float_flow([(eta, phi, 60) for eta, phi in towers])
        self.assertEqual(jets[0]["planar_flow"], 191)
        self.assertEqual(jets[0]["planar_flow"], int(255 * reference))
        log(f"planar flow {jets[0]['planar_flow']}, floating point {255 * reference:.3f}")

    def test_random_planar_flow(self):
        rng = random.Random(5)
        worst = 0.0
        for kind, sizes, span in (("small", (2, 12), 3), ("large", (20, 180), 12)):
            low = high = 0.0
            for _ in range(500):
                grid = empty_grid()
                centre_eta = rng.randint(14, 49)
                centre_phi = rng.randint(0, 63)
                cells = random_blob(
                    rng, rng.randint(*sizes),
                    (centre_eta - span, centre_eta + span),
                    (centre_phi - span, centre_phi + span),
                )
                towers = []
                for eta, phi in cells:
                    et = rng.randint(8, 1023)
                    grid[eta][phi % 64] = et | rng.randint(0, 15) << 10
                    towers.append((eta, phi, et))
                result = model.event_jets(grid, config(jet_radius=4095, jet_threshold=0), 1)
                jet = jet_list(result)[0]
                self.assertEqual(jet["energy"], sum(et for _, _, et in towers))
                difference = jet["planar_flow"] - 255 * float_flow(towers)
                low, high = min(low, difference), max(high, difference)
            worst = max(worst, -low, high)
            log(f"{kind} jets: model minus floating point {low:+.2f} to {high:+.2f} LSB")
        self.assertLessEqual(worst, FLOW_TOLERANCE)

    def check_single_jet(self, grid, energy, **changes):
        result = model.event_jets(grid, config(**changes), 8)
        jets = valid_jets(result)
        self.assertEqual(len(jets), 1, "expected exactly one jet")
        self.assertEqual(jets[0]["energy"], energy)
        self.assertEqual(jets[0]["unassociated"], 0)
        self.assertTrue(result["exact"])
        return jets[0], result

    def test_lead_fraction_across_sectors_0_and_1(self):
        grid = empty_grid()
        for phi in range(6, 10):
            grid[20][phi] = 100
        jet, result = self.check_single_jet(grid, 400)
        self.assertEqual(jet["lead_fraction"], 255)
        self.assertEqual(sorted(k for k, _ in result["records"]), [0, 1])
        log(f"energy {jet['energy']}, lead fraction {jet['lead_fraction']}")

    def test_lead_fraction_across_phi_wrap(self):
        grid = empty_grid()
        for phi in (62, 63, 0, 1):
            grid[20][phi] = 100
        jet, result = self.check_single_jet(grid, 400)
        self.assertEqual(jet["lead_fraction"], 255)
        self.assertEqual(sorted(k for k, _ in result["records"]), [0, 7])
        log(f"energy {jet['energy']}, lead fraction {jet['lead_fraction']}")

    def test_every_sector_boundary(self):
        rng = random.Random(3)
        for boundary in range(8):
            for _ in range(10):
                grid = empty_grid()
                phi = 8 * boundary
                cells = random_blob(rng, rng.randint(2, 16), (20, 23), (phi - 3, phi + 2))
                total = 0
                for eta, cell_phi in cells:
                    et = rng.randint(8, 400)
                    grid[eta][cell_phi % 64] = et
                    total += et
                jets = valid_jets(model.event_jets(grid, config(), 8))
                self.assertEqual(sum(jet["energy"] for jet in jets), total)
                self.assertTrue(all(jet["unassociated"] == 0 for jet in jets))
            log(f"phi {(phi - 1) % 64}/{phi}: 10 clusters, jet energy equals tower ET")

    def test_weak_seed_associates_by_centroid(self):
        grid = empty_grid()
        grid[19][12] = 8
        for eta in range(20, 28):
            grid[eta][12] = 3
        for eta in range(28, 31):
            for phi in range(11, 14):
                grid[eta][phi] = 120
        window = model.sector_window(grid, 1, config()["noise_thresholds"])
        records, _ = model.sector_records(window, 2, 1)
        self.assertEqual(len(records), 1)
        fields = model.unpack_record(records[0])
        self.assertEqual(fields["seed_eta"], 19)
        jet, _ = self.check_single_jet(grid, 8 + 8 * 3 + 9 * 120)
        self.assertEqual((jet["axis_eta"], jet["axis_phi"]), (3, 1))
        log(f"seed eta 19, centroid eta {model.centroid(1, fields)[0]}, jet energy {jet['energy']}")

    def test_towers_beyond_halo_are_lost(self):
        grid = empty_grid()
        grid[30][4] = 50
        for phi in range(5, 10):
            grid[30][phi] = 5
        result = model.event_jets(grid, config(), 8)
        records = [(k, model.unpack_record(word)) for k, word in result["records"]]
        self.assertEqual([k for k, _ in records], [0])
        self.assertEqual(records[0][1]["e"], 50 + 3 * 5)
        self.assertEqual(records[0][1]["e_halo"], 2 * 5)
        self.assertEqual(result["total_e"], 65)
        window = model.sector_window(grid, 1, config()["noise_thresholds"])
        self.assertEqual(model.cluster_towers(window, 2, 1), [])
        log(f"total e {result['total_e']}, phi 8 and 9 in no record")

    def test_region_corner_jet(self):
        grid = empty_grid()
        for eta in range(30, 34):
            for phi in range(6, 10):
                grid[eta][phi] = 6
        for eta, phi in ((30, 6), (30, 9), (33, 6), (33, 9)):
            grid[eta][phi] = 7
        noise = [[2, 5, 32] for _ in range(8)]
        for threshold in (20, 30):
            jet, _ = self.check_single_jet(grid, 100, jet_threshold=threshold, noise_thresholds=noise)
            log(f"threshold {threshold}: one jet, energy {jet['energy']}")

    def test_class3_core_with_class1_shoulders(self):
        grid = empty_grid()
        for eta in range(39, 42):
            for phi in range(35, 38):
                grid[eta][phi] = 4
        grid[40][36] = 80
        window = model.sector_window(grid, 4, config()["noise_thresholds"])
        clusters = model.cluster_towers(window, 2, 1)
        self.assertEqual(len(clusters), 1)
        self.assertEqual(len(clusters[0]), 9)
        self.check_single_jet(grid, 80 + 8 * 4)
        log("one cluster of 9 towers, seeded by the class-3 tower")

    def test_record_limit(self):
        grid = empty_grid()
        for index in range(33):
            grid[2 * (index // 2)][10 + 2 * (index % 2)] = 20
        result = model.event_jets(grid, config(), 8)
        self.assertEqual(result["sectors"][1]["count"], 33)
        self.assertTrue(result["sectors"][1]["limit"])
        self.assertFalse(result["exact"])
        self.assertTrue(all(jet["truncated"] for jet in jet_list(result)))
        self.assertEqual(sum(jet["energy"] for jet in jet_list(result)) <= result["total_e"], True)
        log("33 records in sector 1: limit set, truncated in every jet")

    def test_limit_with_halo_seed_left(self):
        grid = empty_grid()
        for index in range(32):
            grid[2 * (index // 2)][10 + 2 * (index % 2)] = 20
        grid[63][6] = 20
        result = model.event_jets(grid, config(), 8)
        self.assertEqual(result["sectors"][1]["count"], 32)
        self.assertTrue(result["sectors"][1]["limit"])
        grid[63][6] = 0
        self.assertFalse(model.event_jets(grid, config(), 8)["sectors"][1]["limit"])
        log("32 records and a halo seed left: limit set, without the seed: not set")

    def test_exact_prediction(self):
        grid = empty_grid()
        for eta in range(16):
            for phi in range(6, 18):
                grid[eta][phi] = 50
        self.assertTrue(model.event_jets(grid, config(), 8)["exact"])
        for phi in range(6, 15):
            grid[16][phi] = 50
        result = model.event_jets(grid, config(), 8)
        self.assertEqual(result["sectors"][1]["towers"], 201)
        self.assertFalse(result["exact"])
        log("192 towers in a window is exact, 201 is not")

        grid = empty_grid()
        for index in range(25):
            grid[2 * (index // 2)][10 + 2 * (index % 2)] = 20
        result = model.event_jets(grid, config(), 8)
        self.assertEqual(result["sectors"][1]["count"], 25)
        self.assertFalse(result["exact"])
        grid[24][10] = 0
        self.assertTrue(model.event_jets(grid, config(), 8)["exact"])
        log("24 records in a sector is exact, 25 is not")

if __name__ == "__main__":
    unittest.main(verbosity=2)
